Run 1: partition placement
==========================

The first full-size run of ``irf_carrier``, from RTL at commit db77dd3
through synthesis, scan swap, floorplan, grid, pins, global placement, scan
stitch and detailed placement, with ideal clocks.

.. image:: img/001-carrier-placed.png

Synthesis gave 4,414 cells, 1,356 of them registers, and 96,988 um2 of
standard cells beside the four SRAMs (1,966,535 um2). With ``WINDOW`` at 11,
its largest value, the partition is about a third of the 13,000-cell
estimate, so the specification's size table was corrected and nothing was
added.

The outline was derived from this run: 138,974 um2 of placed cells after
scan, ties, port buffers and repair need a band of 44 rows for 52%, and the
floorplan check measured 52.21% (138,974 / 266,165 um2).

Every worst setup path is an SRAM read-data register, as planned:

.. code-block:: none

   Startpoint: u_history.u_bank1.u_sram_high.u_macro
   Endpoint: u_history.u_bank1.read_data[89]$_DFF_P_
                                        1.326   slack (MET)

The worst register-to-register path (``u_history.index_stored[0]`` to
``u_history.u_bank0.port_data[88]``) has 3.54 ns, the worst output 3.05 ns
and the worst input 3.40 ns.

Hold was not repaired in this run. With ideal clocks the fast corner shows
-0.68 ns on the SRAM data inputs, which the clock-tree stage must fix.
Routing, antennas and the partition views were not run.
