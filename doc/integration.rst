Integration notes
=================

This note is for the chip integration team. It tells you what the block
needs around it and what you get from it. The port list, the registers and
the record format are in the Interface specification.

Placement in the SoC
--------------------

The block is an L-shaped die region, a W x H rectangle less its northeast
corner of 0.4 W x 0.45 H, which belongs to the front-end FFT. The sample
ingress pins sit on the two edges of that corner, the results pins on the
west edge, and the register ring, PLL reference, core reset and scan pins on
the south edge. Nothing of the block is drawn in the corner on any layer.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Notes
   * - VDD, VSS
     - M9 bumps
     - Core supply. The static drop is shared as 1.8% at the top and 0.7%
       in each partition
   * - VDDA
     - two bumps beside the PLL
     - Core voltage, 3 mW, feeds only the PLL. Static drop within 2%

Clocks
------

Give the block ref_clk at 122.88 MHz from the SoC's reference. The PLL
multiplies it by 11.5 to 1,413.12 MHz. The sample and results ports run on
their own 983.04 MHz clocks and the ring on 100 MHz. All clocks are
asynchronous to each other, and every crossing inside the block is
synchronized. In scan mode every domain runs on scan_clk.

Bringing the block up
---------------------

1. Hold core_rst_n low for at least 40 ns with ref_clk and ring_clk running,
   and release it. The PLL is now disabled and clk_core is stopped.
2. Release ring_rst_n, s_axis_aresetn and m_axis_aresetn.
3. Over the ring, write PLL_MULT if you need another multiplier, then
   PLL_CTRL.EN = 1, and poll PLL_STATUS until CORE_UP is 1.
4. Write OCCASION and HYP_0 to HYP_7, and load the sequence store (8 words a
   row, the eighth writes the row).
5. Start sending symbols. Results arrive on m_axis after each occasion's
   last symbol.

To change the sequences or the configuration in operation, set CTRL.HOLD,
wait until STATUS.BUSY is 0, load, then clear HOLD. A write while an
occasion runs is refused with BUSY and has no effect.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS of cle_top with the four partitions
     - ``make handoff``
   * - LEF of cle_top
     - ``make handoff``
   * - Liberty of cle_top at SS, TT and FF
     - ``make handoff``
   * - Netlist and SPEF of each level
     - ``make handoff``
   * - SDC by mode (func, shift)
     - ``constraints/``
   * - PLL views (LEF, Liberty, port stub)
     - ``views/``
   * - Budget record
     - Budget record in ``doc/``
