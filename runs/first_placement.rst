=====================
First placed netlists
=====================

The whole RTL went through ``make flow`` (synthesis, scan flops, floorplan, grid, taps, global placement, repair, detailed placement) and ``flow/report.tcl`` at the slow corner with 5% OCV, the locked uncertainties, estimated parasitics and ideal clocks. Hold is read at the fast corner. Two runs decided something.

Two engines, pins left to the placer
====================================

With ``CAV_ENGINES`` = 2 (RTL fdccf2a, 78,988 cells), the placed report gave::

   clk_core     max  ss  WNS   -0.535 ns  TNS     -2.520 ns  failing endpoints 16
   clk_tx       max  ss  WNS   -0.339 ns  TNS    -13.886 ns  failing endpoints 73

The clk_tx endpoints were the transmit output flops, which the placer had pulled towards the combiner, up to 600 um from their pins. Their ±4.2 ns window leaves 1.8 ns from the clk_core edge to the pin. The receive capture flops sat the same way. The fix places the capture flops and the transmit output flops beside their pins before global placement and keeps them there.

One engine, pin flops fixed, repair after legalization
======================================================

With ``CAV_ENGINES`` = 1 (66,673 cells after the scan-flop swap) and the pin flops fixed, repair took clk_core to 0.000 ns and clk_tx to +0.528 ns. Legalization then moved the repaired cells and clk_core fell back to -0.70 ns (29 endpoints, on AHB read data from the slot tables' port 0, which faces the die edge). A second setup repair inside the detailed-placement stage recovered it.

.. list-table::
   :header-rows: 1

   * - Clock (func, ss)
     - Two engines
     - One engine, after legalization
     - One engine, final
   * - clk_core WNS (ns)
     - -0.535
     - -0.695
     - +0.001
   * - clk_tx WNS (ns)
     - -0.339
     - +0.528
     - +0.528
   * - clk_rx WNS (ns)
     - +0.800
     - +0.963
     - +0.963
   * - bounded crossings (ns)
     - +0.065
     - -0.065
     - +0.038
   * - hold at ff, worst (ns)
     - +0.023
     - +0.027
     - +0.027

The cycle 17 path, from ``u_combiner.g_group[g].common_copy`` to the transmit output flops, has +2.488 ns of slack. The core is 2,826 by 1,692 um and the placed cells, taps and macros fill 47.1% of it. Clock trees, routing and extraction have not been run, so these slacks hold for ideal clocks and estimated wires only. The shift mode meets setup with at least 7.8 ns to spare on every clock.
