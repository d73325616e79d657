Narrowed warning rows of the flow check
=======================================

The flow check sorts each warning of the layout tool by its code, with the
table ``tools/flow_messages.tsv``. Four codes were sorted under ``other``
by code alone, so the same warning on any net or cell passed. A row of the
table can now carry two more columns: the wording that the warning must
match, a regular expression whose one group is the object that the warning
names, and the names that the row admits, as globs. A warning of that code
that names another object fails the check, and so does one in a wording that
no row of its code reads. Both fail like an unclassified warning and can't
be listed as pending. The check prints one ``Matched by pattern`` line for
each narrowed row, with its count and the objects it admitted.

Warnings in the current layouts
-------------------------------

The logs of every stage and of the top's routed ECO were read in the
development build (``/var/cache/cle/dev2``) and in Release 2.1's build
(``/var/cache/cle/rel21/build``). Both builds hold the same lines of these
four codes.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - Logs and count
     - Object named
     - Why it is harmless there
   * - RSZ-9918
     - cle_top
     - 10 in 3_4_place_resized, 3_6_place_repair_timing, 4_1_cts, 5_1_grt
       and 5_4_eco
     - ``spare_00_tie_0/L``, as one of 256 constant outputs
     - The spare clusters' tie cells are kept dont-touch, so their fanout is
       left as placed. The spare check judges the clusters.
   * - RSZ-9918
     - cle_part
     - 10 in 3_4_place_resized, 3_6_place_repair_timing, 4_1_cts, 5_1_grt
       and 5_2_route
     - ``spare_00_tie_0/L``, as one of 176 constant outputs
     - As at the top
   * - DRT-9920
     - cle_top
     - 1 in 5_2_route, at 1 place
     - none
     - The only non-default rule in either routed DEF is the clock tree's
       ``CTS_NDR_0``, on 849 clock nets at the top and 22 in the partition.
       Router markers and DRC judge the spacing.
   * - DRT-9981
     - cle_top
     - 2 in 5_4_eco, one for each routing pass of the ECO
     - ``spare_34_tie_3_y``, 1.0 um of ring on M3 at (176.697, 176.460)
     - A tie net is constant and the ring joins only its own pins.
       Sign-off's parasitics and LVS checks read the net.
   * - RSZ-9971
     - both
     - none
     - 
     - 

The spare logs count 268 tie cells at the top and 177 in the partition,
so the counts of 256 and 176 constant outputs fit within them::

   [WARNING RSZ-9918] 256 constant output(s), such as spare_00_tie_0/L, hold too many pins ...
   [WARNING DRT-9920] The spacing of a non-default rule is not kept at 1 places; wire there ...
   [WARNING DRT-9981] 1 net(s) keep rings of wire, closed by wire, a pin or metal that touches (spare_34_tie_3_y has 1.0 um in rings, one on M3 at 176.697 176.460).

In both builds' final DEFs, every set or reset pin outside the
spare cells is on a flop of a reset synchronizer: 40 pins on 15 nets at the
top (``u_clock_reset.*.capture`` and ``settle``) and 4 pins on 2 nets in the
partition (``u_reset_sync``). Their nets carry generated names (``net6290``,
``_051036_``), so the RSZ-9971 row admits the synchronizers' pins instead.

Rows as narrowed
----------------

.. list-table::
   :header-rows: 1

   * - Code
     - Admitted names
     - Note
   * - RSZ-9918
     - ``spare_*_tie_*/L``, ``spare_*_tie_*/H``
     - The warning names one output of its count.
   * - RSZ-9971
     - ``SETN`` and ``RESETN`` pins of ``u_clock_reset.*.capture$*``,
       ``u_clock_reset.*.settle$*``, ``u_reset_sync.capture$*`` and
       ``u_reset_sync.settle$*``
     - The wording follows the other crosstalk estimates, because no layout
       holds one.
   * - DRT-9920
     - its wording alone
     - The warning names no net, so only its wording is held.
   * - DRT-9981
     - ``spare_*_tie_*_y``
     - The wording requires exactly one net, since only one is named.

Cases
-----

``make flow-check-cases`` copies the top's run, checks the copy as it is,
and then adds each case's log excerpt to 5_4_eco's log in a fresh copy. A
case passes only if the check then fails with the case's count of failed
items and prints the case's line. ``flow-check`` runs it ahead of both
levels.

.. list-table::
   :header-rows: 1

   * - Case
     - Excerpt
     - Line that the check must print
   * - ``tests/cases/flow_ring_outside``
     - a ring on ``spare_12_tie_1_y`` and one on ``net6290``, the reset net
       ahead of ``u_core_reset_sync``
     - ``DRT-9981 names net6290, outside its rows (spare_*_tie_*_y)``
   * - ``tests/cases/flow_rings_several``
     - rings on 3 nets, with ``spare_34_tie_3_y`` named
     - ``DRT-9981 in a wording that no row of it reads``

Results
-------

After is ``make flow-check`` with the four ``FLOW_CHECK_*_LOGS`` and
``FLOW_CHECK_*_REPORTS`` variables pointed at each build's folders. Before is
``scripts/check_flow.py`` and the table of commit bc35b4d on the same
folders, and the case runner with that check and table.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - dev2 cle_part
     - PASSED, 0 of 17 items failed
     - PASSED, 0 of 17 items failed; RSZ-9918 matched 10 times
   * - dev2 cle_top
     - PASSED, 0 of 17 items failed
     - PASSED, 0 of 17 items failed; RSZ-9918 matched 10, DRT-9920 1,
       DRT-9981 2
   * - rel21 cle_part
     - PASSED, 0 of 17 items failed
     - PASSED, 0 of 17 items failed; RSZ-9918 matched 10 times
   * - rel21 cle_top
     - PASSED, 0 of 17 items failed
     - PASSED, 0 of 17 items failed; RSZ-9918 matched 10, DRT-9920 1,
       DRT-9981 2
   * - flow_ring_outside on each build's top
     - check PASSED, 0 items failed, so the case failed
     - check FAILED, 1 of 18 items failed, with the line
   * - flow_rings_several on each build's top
     - check PASSED, 0 items failed, so the case failed
     - check FAILED, 1 of 18 items failed, with the line

``flow-check-selftest`` passed its 7 cases on both builds. The table's reader
was also given a wording without names, a wording that does not compile, an
empty wording and a bare row beside a narrowed one, and refused each.

Gaps
----

RSZ-9971 has no line in either build, so its wording and names are untested
against the router's text. A real line that the wording can't read fails the
check, and its row must then be written from that line.

RSZ-9918 names one output of its count, so the other outputs are not
checked by name. That the counts fit within the spare tie cells was read by
hand here, and the check does not compare them.

DRT-9920 names neither net nor rule, so its row can't be narrowed to the
clock nets. That the clock tree's rule is the only one was read from the
routed DEFs, not by the check.

Only the top's run was used for the cases, and no case has RSZ-9918 or
RSZ-9971 outside its names.
