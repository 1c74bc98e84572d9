Run 026: rebuild of the layout from a clean clone at main
=========================================================

Run 026 ran ``make signoff FLOW_THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit c60bda1 with an empty
build folder, started at 07:59 on 2026-12-24. While it ran, the clone was
fast-forwarded to 7096c09; those commits change only the sign-off
configuration's crossing entries, ``signoff/pending``, the README and the
run records, none of them an input of a layout stage. Its purpose: the
layout of run 024 was built from the inputs of commit aec0c3f, and the func
constraints changed since (the scan port references), so every stage from
the floorplan on had to run again from committed files.

Result
------

- Layout: the final DEF and the final netlist are byte for byte those of
  run 024 (``cmp``); the GDS and SPEF differ only in their headers. First
  route 13 markers, setup -83.97 ps and hold -10.14 ps at SS; ECO route 15
  markers, setup -123.09 ps; after the threshold voltage ECO setup -35.91 ps,
  as in run 024. Final database at 10:37.
- Full sign-off (12:20)::

     SIGNOFF OPEN lpm_engine-func (not signed off): 22 passed; open:
     routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

  Every failure is on a pending row; constrained and crossings pass. The
  figures are written to ``runs/signoff.csv`` (committed from this run).
- Shift IR run, hand-off (manifest at 12:30) and ``handoff-case``: pass.
  Timing by mode in the hand-off as run 024's (func SS setup -35.9 ps at 1
  endpoint; least hold +0.1 ps in capture at FF).
- Back-end checks: scan enable at SS and FF, scan ports, chains, scan shift
  simulation, hold buffers and SLVT pass with run 024's figures; the clock
  tree check fails, so the step fails. The stagger check fails as in run
  024. The power grid strap check, the shift edge estimate (group 0 33.81
  pJ, 31.1% of 108.82 pJ) and the self-tests pass.
- ``make signoff`` ended ``sign-off steps failed: backend-checks
  check-stagger`` at 12:53.

The block is not signed off: the verdict is SIGNOFF OPEN, not PASS.
