Building and checking
=====================

Every make target that builds a configuration or runs one of the project's
own checks, from the repository's root. ``README.rst`` gives the few that
build, sign off and make the hand-off views; the tools that run each step
are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``bash .ci/run``
     - the landing checks: design, testbench, coverage and mutants at both
       levels and of release 1.2's patched copy (with its two extra runs),
       that the patches apply to the locked files, the patched bench's
       ``exclude_standby`` run, the partition through placement with its
       floorplan check, equivalence, scan shift and early sign-off, the
       four-state reset check, the mutant proofs, the top's early sign-off,
       and the 108 MHz partition through placement with its equivalence
       and early sign-off
   * - ``make place BLOCK=irf_carrier``
     - synthesis, scan swap, floorplan, grid, placement and scan stitch
   * - ``make views BLOCK=irf_carrier``
     - the rest of the partition's back end and its hand-off views
   * - ``make views BLOCK=irf_top``
     - the top's back end on the partition's views, and its hand-off views
   * - ``make patched``
     - the locked RTL, model and testbench with release 1.2's patches, in
       ``build/sum_mask/``
   * - ``make views BLOCK=irf_top VARIANT=sum_mask``
     - release 1.2's top: synthesis of the patched RTL, the ECO on release
       1.1's routed top, and the hand-off views, in ``build/irf_top_sum_mask/``
   * - ``make views BLOCK=irf_top GRADE=108``
     - release 1.3, the 108 MHz grade, at both levels from the patched RTL,
       in ``build/irf_carrier_108/`` and ``build/irf_top_108/``
   * - ``make signoff``
     - every configuration from a clean build to its views: both levels of
       the product, the sum mask ECO, both levels of the 108 MHz grade,
       the history clear ECO and both levels of the short-range
       derivative, then ``signoff run`` on all eight and the project's own
       checks on the hierarchies of the sum mask ECO, the grade, the
       history clear and the derivative (``SIGNOFF_FLAGS=--release`` passes
       the release bars to the command)
   * - ``make views BLOCK=irf_top DERIVATIVE=2k``
     - both levels of the short-range derivative, in ``build/irf_carrier_2k``
       and ``build/irf_top_2k``; ``make own-checks-2k`` runs its own checks
   * - ``make directed-runs``
     - the patched bench's ``exclude_standby`` run in RTL at both grades'
       periods
   * - ``make equiv-final equiv-unpatched BLOCK=irf_top VARIANT=sum_mask``
     - the ECO's netlist proved equal to the patched RTL, and not proved
       equal to release 1.1's
   * - ``make formal``
     - the proofs of the surviving mutants, on the product's RTL
   * - ``make formal-2k``
     - the same proofs on the short-range derivative's RTL, with its
       variants and its own draw's two
   * - ``python3 formal/zero_start.py``
     - the derivative top's survivors posed on the sign-off's terms, from a
       start of zeros (``formal/README.rst``)
   * - ``make clock-metrics``
     - the top's clock buffers, levels, hold-repair cells and skew against
       the limits of release 1.1
   * - ``make check-cases``
     - each of the project's own checks on its damaged input, which it
       must fail

``build/`` holds every result and is not committed. Each stage is redone
when the content of its inputs changes.
