Release notes
=============

Release 1.0
-----------

Release 1.0 is built from commit 8a62530. Later commits change only
documents and run records. Run 7 (``runs/007-release.rst``) built it from a
clean checkout with an empty build folder and signed it off with ``make
signoff``, which gave SIGNOFF PASS at both levels with every check of the
project's own passing. ``signoff run --release`` then ran at both levels on
the same build and gave SIGNOFF PASS, with nothing open.

The design is the one of the RTL freeze (commit 0ae475a). The runs behind
the release are run 5 (the outline at 52% and the first sign-off of both
levels), run 6 (the changed limits, ``scan_en`` timed in shift, the top's
hold repair on routed wires) and run 7.

Views
~~~~~

``make views BLOCK=irf_carrier`` and ``make views BLOCK=irf_top`` build, for
each level, the merged GDS, the abstract LEF, Liberty at the slow, typical
and fast corners, the netlist, the SPEF and one SDC for each of the
functional and shift modes. ``doc/integration.rst`` describes them and the
checks made on them.

Changes since run 5
~~~~~~~~~~~~~~~~~~~

- The shift mode times ``scan_en`` against the 40 ns clock, and the reset
  bypass of the test mode is a listed crossing of that mode.
- The top repairs hold again on its routed wires, to 0.15 ns. Hold at the
  fast corner rose from +0.016 to +0.089 ns, for 5,933 delay cells.
- The top has its own abstract LEF, Liberty views and hand-off SDCs.
- The testbench has two more runs, for the 256-sweep alias and a header in
  the cycle of the standby clear.
- Six surviving mutants are proved invisible at the ports (``make formal``).
- The project's own checks add the view checks and the strict antenna check
  on the merged top GDS.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand in ``doc/verification.rst`` and the run records.

- Five surviving mutants are not proved: the initialization address order,
  the bypassed and the half-reset partition synchronizer, ``packet_valid``
  never reset and one inverted offset bit. Each is argued invisible at the
  ports.
- The partition's holding-register assertions fire in a four-state run if
  the clock runs before the first reset.
- The four-state check finds unknown outputs, not every missing reset.
- Scan shift is simulated with zero delay.
- Only offset 0 of a header against the standby clear is in the run list.
- The block is delivered without metal fill, and the density rules are not
  run.
- The whole design is about 33,000 cells against the requirements' estimate
  of about 64,000, because the planned units need no more.
