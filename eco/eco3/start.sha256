# Release 2.2's routed top: the checksum of
# build/flow/cle_top/results/asap7/cle_top/eco2/6_final.def as make builds it
# from this checkout with NUM_CORES = 8 (ECO 2 on Release 2.1's routed top),
# taken with sha256sum in the development build and found equal in a second
# build from an empty folder. The ECO stage writes its start database out as
# DEF and compares.
455f37b85a5bda667bf2f3820af864c4ea87d72813cdba84e88d42b86d299d07
