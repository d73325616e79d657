Rebuilds by content
===================

The Makefile chose the stages to redo by the dates of their inputs. A fresh
clone dates every source anew, so a build folder kept outside the checkout
looked out of date, and ``make place-part`` would have run synthesis and
placement again on unchanged sources. A GDS written again from the same
layout differs only in the dates of its BGNLIB and BGNSTR records, yet a
partition GDS written that way remade the partition's views and the top's
final stage, and the top then no longer matched the partition's sign-off
run.

Fix
---

Every stage rule now lists its inputs as ``$(call content,FILES)``, which
names one stamp a file under ``build/stamps``: ``src/`` and the path in the
checkout for a source, ``build/`` and the path in the build folder for a
built file. A stamp holds the file's SHA-256 and is rewritten only when that
changes, so its date is the date of the last change, and make compares a
stage's output with the stamps' dates. The stamps are checked on every run,
under ``make -n`` and ``make -q`` too, and a file is read again only when its
size, times or inode differ from those it had when last hashed. A GDS is
hashed with its record dates zeroed. A new stamp takes the file's date, or
for a committed source that the checkout holds unchanged the date of its last
commit, so a build folder made before the stamps keeps its results.

The rules converted are synthesis of both levels, placement, clock tree
synthesis, global routing, routing and the final stage of both levels, the
partition's view constraints, Liberty and LEF, the four pictures and their
copies in runs/, the scan chain traces, the layout netlists of the
equivalence proofs, and the hand-off's LEF, view constraints, functional and
shift Liberty with SPEF, mode constraints, PLL views and manifest.

Content spares a later stage only where the stage writes the same bytes
again. The headers of the synthesized and routed netlists, the DEF, Liberty,
LEF and SPEF of the Release 1.1 build hold no date, and the GDS is compared
without its dates. Whether a database (ODB) comes out the same was not
checked. Every layout stage from clock tree synthesis on removes the outputs
of the stages after it before the flow runs, so a stage that runs again still
runs all later ones, and the stamps of the databases absorb only touches and
copies. The scan chains read the
placement's stitch log, which holds run times, so a placement run again always
retraces them. Under ``make -n`` a built file that would be remade is
compared as it stands, so the stages after it are not listed and a note says
that they follow only if its content changes.

Runs
----

Each run used a fresh clone of commit b5d0d4f with ``build/`` linked to a
scratch folder, 4 threads, and copies (``cp -a``, dates kept) of the
partition's synthesis, layout results and views from the Release 1.1 build.
A clone of b3edeaf, the Makefile before the change, read the same copies. Its
sources were fresh for the first two rows of the table and dated before the
build for the others, as a build made from them would leave them::

   $ make -q place-part        # copied build, no stamps yet, 42 notes in all
   content: new stamp for rtl/cle_lane.v, dated at its last commit
   content: new stamp for .../flow/cle_part/synth/cle_part.v, dated as the file
   [exit 0]
   $ echo >> rtl/cle_lane.v; make -q place-part
   content: rtl/cle_lane.v changed
   [exit 1]
   $ make -n place-part
   mkdir -p .../flow/cle_part/synth
   (the synthesis command, tee .../flow/cle_part/synth/synth.log)
   content: .../flow/cle_part/synth/cle_part.v is remade above, and the stages after it follow only if its content changes
   $ make synth-part           # 9.3 s, netlist byte-identical with the copied one
   $ make -q place-part        # netlist 12:39:53, its stamp 23:34:01, 3_place.def 23:35:26
   [exit 0]
   $ git checkout rtl/cle_lane.v; make synth-part; make -q place-part
   [exit 0]
   $ git ls-files -z | xargs -0 touch
   $ make -q synth-part; make -q place-part
   [exit 0]
   [exit 0]
   $ make place-part
   make: Nothing to be done for 'place-part'.
   $ cp 6_1_merged.gds 6_final.gds       # 2,608 bytes differ, all in record dates
   $ make -q views-part                  # 4.0 s to hash the new GDS
   [exit 0]

.. list-table::
   :header-rows: 1

   * - Case
     - Dates (b3edeaf)
     - Content (b5d0d4f)
   * - Fresh clone on the copied build, ``make -q place-part``
     - 1, synthesis and placement listed
     - 0
   * - Every committed file touched after synthesis, ``make -q synth-part``
       and ``place-part``
     - 1 and 1
     - 0 and 0
   * - Blank line added to rtl/cle_lane.v
     - synthesis and placement
     - synthesis (9.3 s), netlist unchanged, placement not rerun
   * - Blank line taken out again
     - synthesis and placement
     - synthesis (9.9 s), placement not rerun
   * - Partition GDS written again, ``make -q views-part``
     - 0 before, 1 after
     - 0 before, 0 after
   * - One GDS coordinate moved by one unit
     - not run
     - 1, four view sessions listed
   * - One line added to the synthesized netlist
     - not run
     - 1, placement listed
   * - Stitch log's text changed, ``make -q`` of the partition's chains
     - not run
     - 1
   * - Routed netlist touched, ``make -q`` of the partition's chains
     - 1
     - 0, and 0 for the layout netlist with the database touched too

The partition's chains were traced for real (SCAN CHAINS PASS) and its
equivalence with the RTL proved again (the checker's exit 0) on the copied
layout before the touch. On an empty build folder, ``make -n`` prints the
same commands as before for gds-top, views-part, pictures, handoff,
handoff-views, floorplan-check, x-check, flow-check, power-sources,
synth-top, place-top, cts-part, grt-part and route-top, the notes aside. ``make -n scan-shift``
stops at the missing routed netlist as before, now naming its stamp.

Not run and open
----------------

No layout stage, view session, top-level stage, hand-off, sign-off or CI ran
with the new rules. The layout stages' calls to the flow, with their ``-o``
options, were compared only through ``make -n``, and ``make -j`` only with
nothing to do.

- A file taken out of a wildcard list, such as an RTL file deleted, reruns
  nothing, as with dates.
- A stamp keeps the last content that a run saw, so an edit that a run saw
  and that was then undone counts as a change.
- A built file that gets its first stamp is judged by its date, so a GDS
  written again before the build had stamps still remakes what follows it.
- With no layout database at all, the equivalence rules take the newest file
  of the checkout as the database (``ls -t``), as before.
- The stamps need GNU make 4.4 or later, for ``.NOTINTERMEDIATE``.
