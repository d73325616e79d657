Mask XOR for a metal-only ECO
=============================

ECO 2 is meant to change only metal and via shapes of Release 2.1's routed
top, so that the base masks can be reused. ``scripts/gds_xor.py`` shows
whether a changed top keeps them. It reads the released and the changed
GDS (top cell cle_top), XORs every layer and datatype found in either file
through the whole cell tree in KLayout's deep mode, and writes one row per
layer. Differences on M1 to M9 and V1 to V8 (drawing, pin, label and net
datatypes) are allowed and listed. A difference on any other layer fails.

Running it
----------

You run it on an ECO's top, once ``make eco ECO_NAME=eco2`` has written
its GDS and the released top's GDS is in the same build folder::

    make -f Makefile -f xor.mk eco-xor ECO_NAME=eco2

The report goes to ``$(ECO_REPORTS)/xor.rpt`` and the log to
``$(ECO_LOGS)/xor.log``. The rule runs every time it is asked for, so a
report that failed is never taken for a finished one. ``xor.mk`` is not yet
included by the Makefile, hence the two ``-f`` options. By hand, with the
Python that has the klayout module::

    $PYTHON_EXE scripts/gds_xor.py --threads 4 --report xor.rpt RELEASED.gds CHANGED.gds

The layer names come from the flow's KLayout technology
(``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt``), read at run time: its
layer properties, its LEF/DEF layer map and the layers that its DEF reader
numbers itself. The last are the placement blockages and regions of the
top's DEF, which carry no number in any layer map and come out as 31/0 and
32/0 in the merged GDS. The script learns their numbers by reading a small
DEF through the same technology and LEF.

.. list-table:: Classes and judgement
   :header-rows: 1

   * - Class
     - Layers
     - A difference
   * - metal
     - M1 to M9, drawing, pin, label and net
     - allowed, listed
   * - via
     - V1 to V8, drawing, pin, label and net
     - allowed, listed
   * - boundary
     - BOUNDARY (100/0), DIEAREA (235/0)
     - fails, because a metal-only ECO moves no cell and keeps the die
   * - base
     - every other named layer: well, fin, gate, gate cut, active, selects,
       LIG, LISD, V0, SDT, the Vt layers, V9, TEXT, blockage datatypes and
       the DEF reader's PLACEMENT_BLK and REGIONS
     - fails

Texts are compared too, flat, by string and position. The exit status is 0
for a pass, 1 for a failing difference and 2 for an error: a missing or
unreadable file, a layer with no name in the layer map, a second top cell
(whose shapes would be left out), database units that differ, or any
exception. An error writes a report that ends in ``XOR ERROR``, and a pass
is only written after every layer was compared. ``--require-identical``
fails on a difference on any layer, metals included.

Runs on Release 2.1's top
-------------------------

The runs read copies of Release 2.1's ``6_final.gds`` (192.2 MB, 409 cells,
48 layers) in the build folder, with 4 threads. Memory is the peak resident
size of the Python process.

.. list-table::
   :header-rows: 1

   * - Run
     - Exit
     - Layers differing
     - Time
     - Memory
   * - Release 2.1 against itself, ``--require-identical``
       (``make eco-xor-selftest``)
     - 0, XOR PASS
     - none of 48
     - 262 s
     - 1,183 MB
   * - Release 2.1 against the development build's GDS (the same layout,
       other time stamps)
     - 0, XOR PASS
     - none of 48
     - 278 s
     - 1,184 MB
   * - Release 2.1 against a copy with one cell moved by a site
       (``make eco-xor-selftest``)
     - 1, XOR FAIL
     - 16 of 48
     - 338 s
     - 1,315 MB

The second run was made with the script before it merged the difference
before counting. That change only touches layers that differ, so the
zeros stand.

The self-test
-------------

``make eco-xor-selftest`` XORs the released GDS against itself, then
writes a copy with one standard cell moved and XORs that.
``scripts/gds_move_cell.py`` moves the lowest BUFx2_ASAP7_75t_R of the top
by one 54 nm site in x (load_slew13243, from x = 172.800 um to 172.854 um
in the bottom row). The target passes only when the first run passes and
the second exits 1 with a ``FAIL base`` line. The report of the moved
copy::

    FAIL base: 1/0 well drawing, 1/251 well pin, 2/0 fin drawing, 3/251 P_SUB pin,
      7/0 Gate drawing, 10/0 GCut drawing, 11/0 Active drawing, 12/0 Nselect drawing,
      13/0 Pselect drawing, 16/0 LIG drawing, 17/0 LISD drawing, 18/0 V0 drawing,
      88/0 SDT drawing
    FAIL boundary: 100/0 BOUNDARY drawing
    ALLOWED metal and via: 19/0 M1 drawing, 19/251 M1 pin
    XOR FAIL

.. list-table:: Layers that differ with the moved cell
   :header-rows: 1

   * - Layer
     - XOR polygons
     - XOR area (um2)
   * - 17/0 LISD
     - 10
     - 0.012960
   * - 18/0 V0
     - 14
     - 0.004500
   * - 7/0 Gate
     - 1
     - 0.005400
   * - 1/0 well
     - 1
     - 0.007290
   * - 100/0 BOUNDARY
     - 1
     - 0.014580
   * - 19/0 M1
     - 6
     - 0.025146

The areas of LISD, V0, Gate, well, BOUNDARY and M1 were also computed flat
in a window around the moved cell, without the deep mode, and agree. Note
that a one-site move shows on the gate layer only as a sliver, because the
gates stand on the 54 nm poly grid and the neighbour's gates take the old
places.

Limits
------

- The names of 31/0 and 32/0 depend on the KLayout DEF reader numbering
  them as the flow's merge did. The probe DEF gave the same numbers as the
  released GDS with the klayout module here (0.30.12), and the flow's merge
  ran the klayout program (0.30.8). Another KLayout can number them
  otherwise, and the script then stops on an unnamed layer.
- Texts are matched by a 64-bit hash of string and position, and their
  orientation and size are not compared.
- The check has not yet run on a real ECO 2 top, which is not built.
- ``eco.mk`` stops every goal that begins with ``eco-`` and names no ECO,
  so the self-test needs ``ECO_NAME=eco2`` on the command line, although
  it does not use it.
