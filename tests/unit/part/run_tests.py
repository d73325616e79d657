#!/usr/bin/env python3
"""Run the partition checks: lint, elaboration, and unit tests of the IDFT, the lane and the partition."""

import argparse
import os
import random
import shlex
import subprocess
import sys
import time
from pathlib import Path

import reference

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent.parent
RTL = REPO / "rtl"
MODELS = HERE / "models"
KIT_FAKERAM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/fakeram_256x128.v"

IDFT_LATENCY_LIMIT = 280
TAP_WRITE_LIMIT = 30
FLUSH_STEPS = 320


def log(message):
    print(message, flush=True)


def sources(*names):
    return [str(RTL / f"{name}.v") for name in names]


ARITHMETIC = ["cle_clock_gate", "cle_carry_save_tree", "cle_complex_multiply", "cle_phase_rom", "cle_phase_table"]
IDFT = ARITHMETIC + ["cle_idft_butterfly", "cle_twiddle", "cle_idft"]
PART = IDFT + ["cle_reset_sync", "cle_sram_256x128", "cle_chunk_buffer", "cle_lane", "cle_window", "cle_tap_power",
               "cle_tap_profile", "cle_part"]
MODEL_FILES = [str(MODELS / "ICGx1_ASAP7_75t_R.v"), str(MODELS / "fakeram_256x128.v")]


class Simulator:
    """Build and run a testbench with Verilator, or with a command template.

    A template names {top}, {sources}, {defines}, {plusargs} and {build}; it builds and runs in one command.
    """

    def __init__(self, build, template, threads):
        self.build = build
        self.template = template
        self.threads = threads

    def run(self, top, files, plusargs, parameters=None):
        parameters = parameters or {}
        work = self.build / top
        work.mkdir(parents=True, exist_ok=True)
        if self.template:
            command = self.template.format(
                top=top, build=work, sources=" ".join(files),
                defines=" ".join(f"-G{key}={value}" for key, value in parameters.items()),
                plusargs=" ".join(plusargs))
            return self._call(shlex.split(command), work / "run.log")
        compile_command = ["verilator", "--binary", "--timing", "--assert", "-j", str(self.threads),
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(work / "obj")]
        compile_command += [f"-G{key}={value}" for key, value in parameters.items()]
        if self._call(compile_command + files, work / "build.log") != 0:
            return 1
        return self._call([str(work / "obj" / f"V{top}")] + plusargs, work / "run.log")

    @staticmethod
    def _call(command, log_path):
        with open(log_path, "w") as handle:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("tb_") or "error" in line.lower() or "assert" in line.lower():
                    log("    " + line.rstrip())
            return process.wait()


def pack(fields):
    """Pack (value, width) pairs, first field highest."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def to_signed(value, width):
    if value is None:
        return None
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def parse_hex(text, base=16):
    """Return the value of a field, or None where the simulator printed unknown bits."""
    try:
        return int(text, base)
    except ValueError:
        return None


# Lint and elaboration

BLACKBOXES = """(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


def run_quiet(command, log_path):
    with open(log_path, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)


def test_lint(simulator, seed):
    """Lint with every warning on, the kit's SRAM model and the clock-gate model; waivers are in lint.vlt."""
    if not KIT_FAKERAM.exists():
        log(f"lint: FAIL, {KIT_FAKERAM} is missing")
        return False
    ok = True
    for lanes in (2, 1):
        log_path = simulator.build / f"lint_lanes{lanes}.log"
        simulator.build.mkdir(parents=True, exist_ok=True)
        status = run_quiet(["verilator", "--lint-only", "-Wall", f"-GLANES={lanes}", "--top-module", "cle_part",
                            str(HERE / "lint.vlt")] + sources(*PART) +
                           [str(MODELS / "ICGx1_ASAP7_75t_R.v"), str(KIT_FAKERAM)], log_path)
        warnings = [line for line in log_path.read_text().splitlines() if line.startswith("%")]
        for line in warnings[:10]:
            log("    " + line)
        log(f"lint: LANES={lanes}, exit {status}, {len(warnings)} warnings")
        ok = ok and status == 0 and not warnings
    log(f"lint: {'PASS' if ok else 'FAIL'}")
    return ok


def test_elaborate(simulator, seed):
    """Elaborate with both front ends of yosys, the macro and the clock gate as black boxes."""
    simulator.build.mkdir(parents=True, exist_ok=True)
    boxes = simulator.build / "blackboxes.v"
    boxes.write_text(BLACKBOXES)
    files = " ".join([str(boxes)] + sources(*PART))
    ok = True
    for lanes in (2, 1):
        for reader in ("read_verilog -sv", "read_slang"):
            if reader == "read_slang":
                script = f"read_slang --top cle_part -G LANES={lanes} {files}; hierarchy -top cle_part; stat"
            else:
                script = (f"read_verilog -sv {files}; chparam -set LANES {lanes} cle_part; "
                          "hierarchy -check -top cle_part; proc; stat")
            log_path = simulator.build / f"elaborate_{reader.split()[0]}_lanes{lanes}.log"
            status = run_quiet(["yosys", "-p", script], log_path)
            text = log_path.read_text()
            problems = [line for line in text.splitlines() if "ERROR" in line or "Warning" in line]
            for line in problems[:5]:
                log("    " + line)
            log(f"elaborate: {reader}, LANES={lanes}, exit {status}, {len(problems)} errors and warnings")
            ok = ok and status == 0 and not problems and "cle_part" in text
    log(f"elaborate: {'PASS' if ok else 'FAIL'}")
    return ok


# IDFT

def idft_block(products, valid, first, group, stall, rng):
    """Return the stimulus words of one block: 64 indices, four streams each, with random stalls."""
    words = []
    for index in range(64):
        for stream in range(4):
            while rng.random() < stall:
                words.append(pack([(0, 1), (rng.getrandbits(44), 44)]))
            re, im = products[stream][index]
            words.append(pack([(1, 1), (valid, 1), (first, 1), (group, 2), (index, 6), (stream, 2),
                               (re, 16), (im, 16)]))
    return words


def idft_flush(count, stall, rng):
    words = []
    for number in range(count):
        while rng.random() < stall:
            words.append(pack([(0, 1), (rng.getrandbits(44), 44)]))
        words.append(pack([(1, 1), (0, 1), (rng.getrandbits(3), 3), ((number // 4) % 64, 6), (number % 4, 2),
                           (0, 32)]))
    return words


def test_idft(simulator, seed):
    rng = random.Random(seed)
    log(f"idft: seed {seed}")

    def random_products():
        return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)] for _ in range(4)]

    def tone_products(tone):
        """Return a full-scale tone, the largest constants and the reversed tone: outputs near 2^21."""
        stream = [reference.cos_sin(-4 * tone * k) for k in range(64)]
        return [stream, [(-32768, -32768)] * 64, [(32767, -32768)] * 64, stream[::-1]]

    padded = random_products()
    for stream in padded:
        for index in range(40, 64):
            stream[index] = (0, 0)

    # Blocks: (products, valid, first, group, stall probability)
    plan = [
        (random_products(), 1, 1, 2, 0.0),
        (random_products(), 1, 0, 1, 0.3),
        (tone_products(5), 1, 0, 3, 0.0),
        (padded, 1, 1, 0, 0.1),
        ("flush", 64 * 4 + 16 * 4, 0.05),
        ("idle", 50),
        (random_products(), 1, 1, 1, 0.2),
        (tone_products(17), 1, 0, 2, 0.0),
        ("flush", FLUSH_STEPS, 0.1),
    ]
    words = [pack([(0, 1), (rng.getrandbits(44), 44)]) for _ in range(3)]
    expected = []
    last_steps = []
    steps = 0
    for item in plan:
        if item[0] == "flush":
            words += idft_flush(item[1], item[2], rng)
            steps += item[1]
        elif item[0] == "idle":
            words += [pack([(0, 1), (rng.getrandbits(44), 44)]) for _ in range(item[1])]
        else:
            products, valid, first, group, stall = item
            words += idft_block(products, valid, first, group, stall, rng)
            steps += 256
            last_steps.append(steps)
            outputs = [reference.idft64(products[stream]) for stream in range(4)]
            for position in range(64):
                for stream in range(4):
                    expected.append((outputs[stream][position], position, stream, (first << 2) | group))

    build = simulator.build / "idft"
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build / "stimulus.hex"
    result = build / "result.txt"
    stimulus.write_text("".join(f"{word:012x}\n" for word in words))
    if result.exists():
        result.unlink()
    log(f"idft: {len(words)} cycles, {steps} steps, {len(expected)} expected outputs")
    status = simulator.run("tb_idft", sources(*IDFT) + MODEL_FILES + [str(HERE / "tb_idft.sv")],
                           [f"+stimulus={stimulus}", f"+result={result}", f"+cycles={len(words)}"])
    if status != 0 or not result.exists():
        log("idft: FAIL, the simulation did not finish")
        return False

    records = []
    ended = False
    for line in result.read_text().splitlines():
        fields = line.split()
        if fields[0] == "end":
            ended = True
            continue
        records.append((int(fields[0]), (to_signed(parse_hex(fields[1]), 24), to_signed(parse_hex(fields[2]), 24)),
                        parse_hex(fields[3], 10), parse_hex(fields[4], 10), parse_hex(fields[5], 10)))
    if not ended:
        log("idft: FAIL, the result file has no end line")
        return False

    errors = 0
    if len(records) != len(expected):
        log(f"idft: {len(records)} valid outputs, expected {len(expected)}")
        errors += 1
    for number, (record, want) in enumerate(zip(records, expected)):
        if record[1:] != want:
            if errors < 5:
                log(f"idft: output {number} is {record[1:]}, expected {want}")
            errors += 1
    latencies = []
    for block, last in enumerate(last_steps):
        if len(records) >= 256 * (block + 1):
            latencies.append(records[256 * block + 255][0] - last)
    worst = max(latencies) if latencies else None
    log(f"idft: {len(records)} outputs compared, {errors} mismatches, latency of a block's last output "
        f"{sorted(set(latencies))} steps (limit {IDFT_LATENCY_LIMIT})")
    if worst is None or worst > IDFT_LATENCY_LIMIT:
        errors += 1
    log(f"idft: {'PASS' if errors == 0 else 'FAIL'}")
    return errors == 0


# Lane

LANE_LATENCY = 5


def test_lane(simulator, seed):
    """Apply every phase to corner and random samples; the phase leads its sample by three cycles."""
    rng = random.Random(seed)
    log(f"lane: seed {seed}")
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (0, -32768), (-32768, 0),
               (1, -1), (0, 0)]
    pairs = [(phase, sample) for phase in range(256) for sample in corners]
    pairs += [(rng.randrange(256), (rng.randint(-32768, 32767), rng.randint(-32768, 32767))) for _ in range(4000)]
    cycles = len(pairs) + 3
    phases = [pair[0] for pair in pairs] + [0, 0, 0]
    samples = [(0, 0)] * 3 + [pair[1] for pair in pairs]
    words = [pack([(phases[cycle], 8), (samples[cycle][0], 16), (samples[cycle][1], 16)]) for cycle in range(cycles)]
    expected = {number + LANE_LATENCY: reference.product(sample, phase)
                for number, (phase, sample) in enumerate(pairs)}

    build = simulator.build / "lane"
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build / "stimulus.hex"
    result = build / "result.txt"
    stimulus.write_text("".join(f"{word:010x}\n" for word in words))
    if result.exists():
        result.unlink()
    status = simulator.run("tb_lane", sources(*ARITHMETIC, "cle_lane") + MODEL_FILES + [str(HERE / "tb_lane.sv")],
                           [f"+stimulus={stimulus}", f"+result={result}", f"+cycles={cycles}"])
    if status != 0 or not result.exists():
        log("lane: FAIL, the simulation did not finish")
        return False
    got = {}
    for line in result.read_text().splitlines():
        fields = line.split()
        got[int(fields[0])] = (to_signed(parse_hex(fields[1]), 16), to_signed(parse_hex(fields[2]), 16))
    errors = 0
    saturated = 0
    for cycle, want in expected.items():
        if got.get(cycle) != want:
            if errors < 5:
                log(f"lane: cycle {cycle} product {got.get(cycle)}, expected {want}")
            errors += 1
    for phase, sample in pairs:
        raw = reference.rotate(sample, -phase)
        saturated += any(value != reference.sat16(value) for value in raw)
    log(f"lane: {len(expected)} products compared ({saturated} saturated), {errors} mismatches")
    log(f"lane: {'PASS' if errors == 0 else 'FAIL'}")
    return errors == 0


# Partition

RET_LATENCY = 7
KIND_SAMPLE, KIND_PAD, KIND_FLUSH, KIND_DRAIN = range(4)


class PartStimulus:
    """Cycle-by-cycle stimulus of cle_part, with a reference of its returns."""

    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.words = []
        self.banks = [[None] * 256 for _ in range(2)]
        self.shift = [rng.randrange(64) for _ in range(8)]
        self.taps = [[[0] * 4 for _ in range(256)] for _ in range(lanes)]
        self.returns = []
        self.pending_writes = []
        self.largest_power = 0

    def cycle(self, step=None):
        """Add one cycle; a pending chunk-buffer write goes along with it."""
        write = self.pending_writes.pop(0) if self.pending_writes else None
        fields = []
        if write:
            bank, row, samples = write
            self.banks[bank][row] = samples
            data = 0
            for stream in reversed(range(4)):
                data = (data << 32) | ((samples[stream][1] & 0xFFFF) << 16) | (samples[stream][0] & 0xFFFF)
            fields += [(1, 1), ((bank << 8) | row, 9), (data, 128)]
        else:
            fields += [(0, 1), (self.rng.getrandbits(9), 9), (self.rng.getrandbits(128), 128)]
        if step:
            fields += [(1, 1)] + step
        else:
            fields += [(0, 1), (self.rng.getrandbits(34), 34)]
        self.words.append(pack(fields))

    def step(self, kind, bank, row, stream, group, first, phases, lane=0, half=0, stall=0.0):
        while self.rng.random() < stall:
            self.cycle()
        self.cycle([(kind, 2), (bank, 1), (row, 8), (stream, 2), (group, 2), (first, 1), (phases[0], 8),
                    (phases[1], 8), (lane, 1), (half, 1)])
        return len(self.words) - 1

    def fill(self, bank, rows, during=False, full_scale=False):
        for row in rows:
            samples = [(self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767)) for _ in range(4)]
            if self.rng.random() < 0.05 or full_scale:
                samples[0] = (-32768, -32768)
            self.pending_writes.append((bank, row, samples))
        if not during:
            while self.pending_writes:
                self.cycle()

    def block(self, bank, block, valid_rows, group, first, stall, phase=None):
        """Issue the 256 steps of one block and update the reference tap profile."""
        products = [[[(0, 0)] * 64 for _ in range(4)] for _ in range(self.lanes)]
        for index in range(64):
            row = 64 * block + index
            phases = [phase, phase] if phase is not None else [self.rng.randrange(256), self.rng.randrange(256)]
            for stream in range(4):
                if row < valid_rows:
                    number = self.step(KIND_SAMPLE, bank, row, stream, group, first, phases, stall=stall)
                    sample = self.banks[bank][row][stream]
                    word = 0
                    for lane in range(self.lanes):
                        product = reference.product(sample, phases[lane])
                        products[lane][stream][index] = product
                        word |= (((product[1] & 0xFFFF) << 16) | (product[0] & 0xFFFF)) << (32 * lane)
                    self.returns.append((number, (1 << self.lanes) - 1, 0, word))
                else:
                    self.step(KIND_PAD, bank, row, stream, group, first, phases, stall=stall)
        for lane in range(self.lanes):
            hypothesis = 2 * group + lane if self.lanes == 2 else group
            for stream in range(4):
                outputs = reference.idft64(products[lane][stream])
                for position in range(64):
                    row = reference.window_row(group, position, self.shift[hypothesis])
                    power = reference.tap_power(outputs[position])
                    self.largest_power = max(self.largest_power, power)
                    self.taps[lane][row][stream] = power if first else self.taps[lane][row][stream] + power
                    assert self.taps[lane][row][stream] < 1 << 32

    def flush(self, stall):
        for number in range(FLUSH_STEPS):
            self.step(KIND_FLUSH, 0, (number // 4) % 64, number % 4, 0, 0, [0, 0], stall=stall)

    def drain(self, groups, stall):
        for group in groups:
            for hypothesis_lane in range(self.lanes):
                for tap in range(64):
                    for half in range(2):
                        row = 64 * group + tap
                        number = self.step(KIND_DRAIN, 0, row, 0, 0, 0, [0, 0], lane=hypothesis_lane, half=half,
                                           stall=stall)
                        values = self.taps[hypothesis_lane][row]
                        self.returns.append((number, 0, 1, (values[2 * half + 1] << 32) | values[2 * half]))


def test_part(simulator, seed, lanes=2):
    name = f"part{lanes}"
    rng = random.Random(seed)
    log(f"{name}: seed {seed}, LANES={lanes}")
    stimulus = PartStimulus(lanes, rng)

    # Occasion 1: a full chunk in bank 0, two blocks and a padded one per group, bank 1 filled meanwhile
    stimulus.fill(0, range(256))
    stimulus.fill(1, range(64), during=True)
    for group in range(4):
        for block in range(3):
            stimulus.block(0, block, 150, group, int(block == 0), stall=0.1)
    stimulus.fill(1, [], during=False)
    for group in range(4):
        stimulus.block(1, 0, 64, group, 0, stall=0.0)

    # A full-scale block: stream 0 at -32768 - 32768j with phase 0 puts a tap power near 2^25
    stimulus.fill(1, range(64, 128), full_scale=True)
    stimulus.block(1, 1, 128, 2, 0, stall=0.0, phase=0)
    flush_start = len(stimulus.words)
    stimulus.flush(stall=0.05)
    drain_start = len(stimulus.words)
    stimulus.drain(range(4), stall=0.05)

    # Occasion 2: group 1 again from a new chunk, its first block replaces the taps
    stimulus.fill(0, range(64))
    stimulus.block(0, 0, 64, 1, 1, stall=0.2)
    stimulus.flush(stall=0.0)
    stimulus.drain([1], stall=0.0)
    for _ in range(RET_LATENCY + 4):
        stimulus.cycle()

    build = simulator.build / name
    build.mkdir(parents=True, exist_ok=True)
    stimulus_file = build / "stimulus.hex"
    result = build / "result.txt"
    stimulus_file.write_text("".join(f"{word:044x}\n" for word in stimulus.words))
    if result.exists():
        result.unlink()
    shift = 0
    for hypothesis in reversed(range(8)):
        shift = (shift << 6) | stimulus.shift[hypothesis]
    log(f"{name}: {len(stimulus.words)} cycles, {len(stimulus.returns)} expected returns, "
        f"largest tap power {stimulus.largest_power} (2^25 = {1 << 25})")
    status = simulator.run("tb_part", sources(*PART) + MODEL_FILES + [str(HERE / "tb_part.sv")],
                           [f"+stimulus={stimulus_file}", f"+result={result}", f"+cycles={len(stimulus.words)}",
                            f"+shift={shift:012x}"], {"LANES": lanes})
    if status != 0 or not result.exists():
        log(f"{name}: FAIL, the simulation did not finish")
        return False

    returns, idft_cycles, write_cycles = [], [], []
    ended = False
    for line in result.read_text().splitlines():
        fields = line.split()
        if fields[0] == "ret":
            returns.append((int(fields[1]), parse_hex(fields[2], 10), parse_hex(fields[3], 10), parse_hex(fields[4])))
        elif fields[0] == "idft":
            idft_cycles.append(int(fields[1]))
        elif fields[0] == "write":
            write_cycles.append(int(fields[1]))
        elif fields[0] == "end":
            ended = True
        else:
            log(f"{name}: unexpected line {line!r}")
            return False
    if not ended:
        log(f"{name}: FAIL, the result file has no end line")
        return False

    errors = 0
    if len(returns) != len(stimulus.returns):
        log(f"{name}: {len(returns)} returns, expected {len(stimulus.returns)}")
        errors += 1
    products = taps = 0
    for got, (number, valid, tap, word) in zip(returns, stimulus.returns):
        want = (number + RET_LATENCY, valid, tap, word)
        if got != want:
            if errors < 5:
                shown = "unknown" if got[3] is None else f"{got[3]:016x}"
                log(f"{name}: return (cycle, valid, tap, data) {got[0]} {got[1]} {got[2]} {shown}, "
                    f"expected {want[0]} {want[1]} {want[2]} {want[3]:016x}")
            errors += 1
        products += valid != 0
        taps += tap
    log(f"{name}: {products} product returns and {taps} tap returns compared at latency {RET_LATENCY}, "
        f"{errors} mismatches")

    # The last tap write of occasion 1 must follow the last IDFT output closely and precede the drain
    last_idft = max(cycle for cycle in idft_cycles if cycle < drain_start)
    last_write = max(cycle for cycle in write_cycles if cycle < drain_start + RET_LATENCY)
    log(f"{name}: last tap write {last_write - last_idft} cycles after the last IDFT output "
        f"(limit {TAP_WRITE_LIMIT}), {drain_start - last_write} cycles before the first drain step, "
        f"flush of {drain_start - flush_start} cycles")
    if last_write - last_idft > TAP_WRITE_LIMIT or last_write >= drain_start:
        errors += 1
    if len(idft_cycles) != 256 * 18:
        log(f"{name}: {len(idft_cycles)} valid IDFT outputs on lane 0, expected {256 * 18}")
        errors += 1
    log(f"{name}: {'PASS' if errors == 0 else 'FAIL'}")
    return errors == 0


def test_part_one_lane(simulator, seed):
    return test_part(simulator, seed, lanes=1)


TESTS = {"lint": test_lint, "elaborate": test_elaborate, "idft": test_idft, "lane": test_lane, "part2": test_part, "part1": test_part_one_lane}


def main():
    global RTL
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=list(TESTS), help="tests to run")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "part" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl", help="folder of the design sources")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--simulator-command", default=os.environ.get("SIMULATOR_COMMAND", ""),
                        help="command template that builds and runs a testbench (default: Verilator)")
    args = parser.parse_args()
    RTL = args.rtl.resolve()
    simulator = Simulator(args.build, args.simulator_command, args.threads)
    failed = []
    for name in args.tests:
        start = time.time()
        if not TESTS[name](simulator, args.seed):
            failed.append(name)
        log(f"{name}: {time.time() - start:.1f} s")
    log(f"{len(args.tests) - len(failed)} of {len(args.tests)} tests passed" + (f", failed: {failed}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
