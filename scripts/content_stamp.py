#!/usr/bin/env python3
# Content stamp of one file
import argparse
import hashlib
import mmap
import os
import subprocess
import sys
import tempfile

GDS_DATED_RECORDS = (0x01, 0x05)
UMASK = os.umask(0)
os.umask(UMASK)


def write_atomic(path, text):
    folder = os.path.dirname(path)
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix='.' + os.path.basename(path))
    with os.fdopen(handle, 'w') as stream:
        stream.write(text)
    os.chmod(temporary, 0o666 & ~UMASK)
    os.replace(temporary, path)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read().strip()
    except FileNotFoundError:
        return None


def gds_digest(data):
    # Hash the stream with the dates of BGNLIB and BGNSTR zeroed, since every
    # writer stamps them. None means the records do not parse.
    digest = hashlib.sha256()
    position = start = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        if length < 4 or position + length > len(data):
            return None
        if data[position + 2] in GDS_DATED_RECORDS:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
    if position != len(data):
        return None
    digest.update(data[start:])
    return digest.hexdigest()


def file_digest(path):
    with open(path, 'rb') as stream:
        if os.fstat(stream.fileno()).st_size == 0:
            return hashlib.sha256().hexdigest()
        with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            if path.endswith('.gds'):
                digest = gds_digest(memoryview(data))
                if digest is not None:
                    return digest
                print(f'content: {path} does not parse as GDS, so it is compared byte for byte')
            return hashlib.sha256(data).hexdigest()


def commit_time(path):
    # Time of the last commit of a tracked file that the checkout holds unchanged
    try:
        status = subprocess.run(['git', 'status', '--porcelain', '--', path],
                                capture_output=True, text=True, check=True).stdout
        stamp = subprocess.run(['git', 'log', '-1', '--format=%ct', '--', path],
                               capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    if status.strip() or not stamp.strip():
        return None
    return int(stamp) * 10**9


def seconds(nanoseconds):
    # Write times as stat -c %.9Y does, which the Makefile compares first
    return f'{nanoseconds // 10**9}.{nanoseconds % 10**9:09d}'


def main():
    parser = argparse.ArgumentParser(description='Rewrite a content stamp only when the content changed.')
    parser.add_argument('file')
    parser.add_argument('stamp')
    parser.add_argument('--built', action='store_true',
                        help='the file is made by the flow, so a new stamp takes its date')
    args = parser.parse_args()

    # Skip the hash while the file's status is the one last hashed
    try:
        status = os.stat(args.file)
    except OSError as error:
        print(f'content: cannot stamp {args.file}: {error.strerror}', file=sys.stderr)
        return 1
    seen_path = args.stamp[:-len('.sha')] + '.seen'
    seen = f'{status.st_size} {seconds(status.st_mtime_ns)} {seconds(status.st_ctime_ns)} {status.st_ino}'
    old = read_text(args.stamp)
    if old is not None and read_text(seen_path) == seen:
        return 0

    # Rewrite the stamp only for new content, so that its date marks the change
    # A new stamp is dated as the file, or at the last commit of a source that
    # the checkout holds unchanged, since a checkout dates every file anew.
    new = file_digest(args.file)
    if old != new:
        write_atomic(args.stamp, new + '\n')
        if old is None:
            committed = None if args.built else commit_time(args.file)
            if committed is not None and committed < status.st_mtime_ns:
                os.utime(args.stamp, ns=(committed, committed))
                print(f'content: new stamp for {args.file}, dated at its last commit')
            else:
                os.utime(args.stamp, ns=(status.st_mtime_ns, status.st_mtime_ns))
                print(f'content: new stamp for {args.file}, dated as the file')
        else:
            print(f'content: {args.file} changed')
    write_atomic(seen_path, seen + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
