Run 12: the 108 MHz grade on release 1.2's flow
================================================

The first build of the 108 MHz grade (release 1.3), ``make
BLOCK=irf_top GRADE=108 views`` with the flow of commit 8c10f4d: release
1.2's RTL, layout scripts and settings, with the constraints at 9.259 ns
and the partition's link budgets at 4.8 ns. It shows where the time goes
before any clock schedule. The figures are the flow's own, on its
extraction of the routed databases. No sign-off was run on this build.

.. image:: img/012-carrier-routed.png

Result
------

The partition misses setup by 0.52 ns at the slow corner, on the SRAM read
path alone, as the specification's Timing section predicts. Every one of
the 100 worst endpoints is a read-data register.

.. code-block:: text

   6_final: slow setup worst slack -0.516, 100 of the 100 worst ends failing, -48.740 ns among them
   6_final: fast hold worst slack 0.041
   Startpoint: u_history.u_bank0.u_sram_high.u_macro
   Endpoint: u_history.u_bank0.read_data[96]$_DFF_P_
      0.544 ^ u_history.u_bank0.u_sram_high.u_macro/A_CLK
     10.025 ^ u_history.u_bank0.u_sram_high.u_macro/A_DOUT[32]
     10.142 ^ u_history.u_bank0.read_data[96]$_DFF_P_/D
      9.652   data required time
     -0.490   slack (VIOLATED)          (global route)

Arrivals at the slow and fast corners on the routed partition (ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow, late
     - Slow, early
     - Fast, late
     - Fast, early
   * - SRAM clock pins (4)
     - 0.475 to 0.480
     - 0.427 to 0.431
     - 0.204 to 0.208
     - 0.184 to 0.188
   * - read-data registers (256)
     - 1.058 to 1.100
     - 0.957 to 0.996
     - 0.447 to 0.469
     - 0.404 to 0.424
   * - other registers (1,102), mean of late
     - 1.108
     -
     - 0.470
     -

The lead of the read-data registers over the SRAM clock pins is 0.48 ns at
the slow corner. Beyond the read path the partition's worst setup endpoints
were the scan enable's paths to ``SCE`` (+0.10 ns) in the layout flow's own
constraints, which give the scan enable a single functional cycle, and the
reset's recovery (+0.74 ns).

The top closes at 9.259 ns without change: +1.623 ns of setup and +0.106 ns
of hold at the end of the flow. Its tree has 1,419 buffers and 8 to 10 cells
from the pin to a register, with a mean arrival of 2.100 ns at the slow
corner after the tree. The pins, their order and the outline of both levels
are those of release 1.2 (compared on the DEF).

What it decided
---------------

The grade needs a clock schedule in the partition and nothing at the top,
as planned. The review of the plan (rows G1 to G8) used this build.
