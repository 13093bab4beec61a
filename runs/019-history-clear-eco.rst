Run 19: CFG_CLEAR as a metal-only ECO on the spare base
========================================================

``eco/history_clear/eco.tcl`` on run 18's routed top
(``build/irf_top_108/6_final.odb``), built as the fill stage of
``build/irf_top_108_clear`` by ``make views BLOCK=irf_top GRADE=108
VARIANT=clear`` (commits cb92c9f and later, layouts unchanged since). It
finds its logic by query, takes only free spares nearest to it, rewires
them, and routes the nets whose pins changed.

.. image:: img/019-eco-west.png
   :width: 100%

The east edge of the west strip, 300 to 800 um by 700 to 1,300 um: spare
groups in green, the 17 spares in use in yellow with the ECO's new nets.

Mapping
-------

The first RTL patch launched the clear from the standby timer's register
with ``crossbar_first``. The bench's new runs failed on it (review row M1):
the clear reached each history one cycle before bin 0's first access and
turned the previous sweep's last bin stale. Reading the routed base then
showed the standby timer's ``clear``, ``out_error`` and ``crossbar_first``
in the east strip, 6.6 mm from the decoder (row M2). The patch was recast
with four registers in the west strip and the OR at the first partition's
pin, and the ECO maps it so.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Distance to the logic it joins (um)
   * - ``packet_valid`` and bit 63, bits 62 and 61, their AND
     - ``spare_56_and2``, ``spare_57_and2``, ``spare_55_and2``
     - 35.7, 110.1, 150.5
   * - ``header_step`` OR, in header
     - ``spare_56_or2``, ``spare_57_or2``
     - 33.6, 109.4
   * - ``clear_request``
     - ``spare_56_mux2``
     - 45.6
   * - no rejection for a clear request, ahead of the first repeater of
       ``out_error``
     - ``spare_57_mux2``
     - 125.6
   * - ``clear_pending``: hold, next state, register
     - ``spare_55_mux2``, ``spare_55_or2``, ``spare_56_flop``
     - 153.2, 150.0, 59.3
   * - ``clear_armed``: hold, next state, register
     - ``spare_44_mux2``, ``spare_45_mux2``, ``spare_57_flop``
     - 192.7, 219.0, 119.8
   * - ``clear_launch``: next state, register
     - ``spare_44_and2``, ``spare_55_flop``
     - 181.5, 157.8
   * - ``history_clear`` register, OR at ``u_carrier0/cfg_in_clear``
     - ``spare_54_flop``, ``spare_54_or2``
     - 104.2, 81.9

``header_accepted`` is taken from ``net21252`` and ``crossbar_first`` from
``net22033``, copies behind the repeaters of each, in the west strip, with
loads to spare and no top-metal wiring.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets with new wiring
     - Nets whose top-metal wiring changed
   * - every layer open to the changed nets
     - 40
     - 2 (``net22033``, ``packet_word[14]``, now on TopMetal1)
   * - signal layers narrowed to Metal2 to Metal5
     - 61
     - 20, among them ``clknet_0_clk_video``: the router took up neighbours
   * - every layer open, no global-route capacity on TopMetal1 and TopMetal2
     - 40
     - 0; kept

The 40 nets are the 13 new ones, the sources that gained a load, the tie
nets that lost one, the four scan links that now carry a register's
function, the rejection's net ahead of its first repeater and the standby
clear's last net. The router took up no other net. Detailed routing and
the antenna check are clean:

.. code-block:: text

   eco: 17 spare cells used
   eco: 38 nets routed again
   router markers left: 0
   wiring faults: 0
   antenna violations: 0

Worst paths through the new cells, at the ECO stage on placement
estimates (the sign-off's figures are in run 20):

.. code-block:: text

   spare_57_flop/D (sg13g2_sdfrbpq_1)     10.51   10.08    0.43 (MET)   setup, slow
   spare_55_flop/D (sg13g2_sdfrbpq_1)     10.46    9.74    0.72 (MET)
   u_packet_decoder.error$_DFF_PP0_/D     10.29    9.50    0.79 (MET)
   u_carrier0/cfg_in_clear (irf_carrier)   9.49    7.49    2.00 (MET)
   spare_55_flop/D (sg13g2_sdfrbpq_1)      0.93    1.36    0.42 (MET)   hold
   u_carrier0/cfg_in_clear (irf_carrier)   0.63    1.26    0.63 (MET)

The worst setup path reaches ``clear_armed`` from ``crossbar_first``, which
comes 6.6 mm from the east strip.

Masks
-----

``make gds-xor`` on the base's and the ECO's GDS:

.. code-block:: text

   layer        number datatype purpose    polygons      area um^2  labels  allowed
   Metal2           10        0 drawing         190       190.6636       0  yes
   Via1             19        0 drawing          51         1.6701       0  yes
   Via2             29        0 drawing         230         8.2365       0  yes
   Metal3           30        0 drawing         121       232.8690       0  yes
   Via3             49        0 drawing          85         3.0685       0  yes
   Metal4           50        0 drawing          77      1083.1487       0  yes
   Via4             66        0 drawing          63         2.2743       0  yes
   Metal5           67        0 drawing          31       452.4570       0  yes
   gds-xor: PASS 8 of 40 layer/datatype pairs differ, all allowed (23.4 s)

The masks that change are Metal2, Metal3, Metal4, Metal5 and Via1 to Via4.
Metal1, every layer below it, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged. ``make gds-xor-bad`` on release 1.2's ECO, which added cells,
fails on Activ, Cont, GatPoly, NWell, pSD, TopVia1 and TopMetal1.

Checks
------

.. code-block:: text

   gate run +test=clear +period_ns=9.259: PASS in 4 s                    (ECO netlist)
   gate run +test=clear_standby +period_ns=9.259: PASS in 58 s
   clear-gate-runs-bad: the base fails +test=clear: MISMATCH clear: cycle 3330: out_error expected 0 seen 1
   equiv-clear-unpatched: build/irf_top_108_clear/6_final.v is not proved equal to release 1.2's RTL, as it must not be
   bus-plan-compare: the ECO's bus plan equals the base's
   lef: the ECO's LEF equals the base's

The equivalence checker proves the ECO's netlist equal to the RTL with both
patches. Against release 1.2's RTL it finds ``out_error`` different and
names the clear request's spares (``spare_56_and2``, ``spare_55_and2``,
``spare_56_mux2``, ``spare_57_mux2``, ``spare_56_or2``) on their
``eco_clear`` nets as the cause. ``make equiv-clear-unpatched`` requires
that: given a prefix that names no net of this change (``eco_exclude``),
the same step fails with ``the difference is not traced to a eco_exclude
net``.

Every run of ``clear``, ``clear_header``, ``clear_reset``,
``clear_traffic`` and ``clear_standby`` passes on the ECO's routed netlist
and fails on the base's. Scan shift passes through all 12 chains with the
four used spare flops still in them.

Not checked: the used flops' hold on their scan inputs beyond the
sign-off's shift mode, and a sweep whose only valid bin is bin 0 right after
a clear.
