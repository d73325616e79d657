# Release 2.1's routed top: the checksum of
# build/flow/cle_top/results/asap7/cle_top/base/6_final.def as make signoff
# builds it from commit 530a9b4 with NUM_CORES = 8, taken with sha256sum in
# the release build and found equal in the development build of the same
# commit. The ECO stage writes its start database out as DEF and compares.
a6d42b69ee0199f2a8e3769c0245a7846321e82f57ad260637ac1f481e4a610f
