Closure after Release 1.0
=========================

The run of `Release 1.0 <release-1.0.rst>`_ left the top with three sign-off
misses and two own-check misses. One trial layout was built against them,
with ``make gds-top`` in a build folder of its own, and judged with
``signoff run signoff/cle_top.toml --only
power,ir,electrical,slack,routing,placement``. None of its changes is kept
in the flow, because no whole run confirmed them.

Diagnosis
---------

- **IR at the partitions' pins.** The earlier top runs had no partition run
  in their build folder, so sign-off gave the partitions no power. The run
  of record had one, and each partition's 44.7 mW then crossed the M5 to M8
  stacks that land on its straps. M6's height rules hold those stacks to 6
  cuts, 3.3 times the resistance of the old 20-cut stacks. The grid solved
  again with the run's instance powers gave the same 2.11% and 2.00% and,
  with M8 straps at half the pitch (6.4 um), 1.05% and 1.13%.
- **Scan-enable slew.** Each scan-enable buffer at the top drove 24 scan
  pins, and the ingress FIFO's pins saw 0.331 ns at SS.
- **Flat shift hold on a ring output.** The shift repair allowance of 40 ps
  was given to inputs only.
- **Record.** The recorded power of 96.85 mW came from a run without
  partition powers. It has to be recorded again from a run with them.

The trial
---------

The trial took M8 straps every 6.4 um, 16 scan pins a scan-enable buffer, and
the 40 ps allowance on the outputs as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Router markers
     - 0
     - 0
   * - Global-route overflow over the reserve
     - 232 tracks
     - 1,071 tracks, none short
   * - Setup at SS, flow / sign-off
     - +10.5 / +11.4 ps
     - +2.0 / +3.3 ps
   * - Hold at FF, sign-off
     - +9.9 ps
     - +12.0 ps
   * - Scan-enable slew at SS
     - 0.331 ns at 36 pins
     - within 0.32 ns
   * - IR, top, VDD / VSS
     - 2.11% / 2.00% (partitions drawing their power)
     - 1.97% / 2.51% at ``clkbuf_0_s_axis_aclk`` (586.8, 202.2 um), with the
       partitions drawing nothing

The scan-enable change cleared the slew limit. The denser M8 straps cost
8 ps of setup, since the extra stacks block M6 and M7, and the run's build
folder held no partition run, so its IR shows the top's own cells only: a
new peak at the s_axis clock root, in the notch's southeast corner beside
the ingress pins, where the re-cut M9 straps changed the bump landings. The
trial was stopped there, and the M8 pitch change was taken back.

Next
----

A grid change that feeds the partitions must be judged with the partition's
run in the same build folder, so that sign-off gives the partitions their
power. The candidates are a second landing per crossing within the 1.6 um
M8 strap, or denser M8 straps over the partitions only, which leaves the top
region's routing and bump landings as they are. The scan-enable fanout of 16
and the output allowance are ready to go with it. Each miss stays in
signoff/pending with its figure until a whole run clears it.
