===========
Skew report
===========

Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) on the final database of the fourteenth layout, make signoff on a clean clone of 07b2f53, commit 07b2f53, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.

Receive lanes (ns)
------------------

.. list-table::
   :header-rows: 1

   * - Lane
     - Flops
     - Centres at ss
     - Spread at ss
     - Centres at ff
     - Spread at ff
     - Spread budget
   * - 0
     - 34
     - -0.048 to 0.157
     - 0.204
     - -0.103 to -0.051
     - 0.052
     - 0.5
   * - 1
     - 34
     - -0.032 to 0.212
     - 0.244
     - -0.096 to -0.032
     - 0.064
     - 0.5
   * - 2
     - 34
     - -0.024 to 0.190
     - 0.214
     - -0.095 to -0.018
     - 0.078
     - 0.5
   * - 3
     - 34
     - 0.005 to 0.140
     - 0.135
     - -0.098 to -0.034
     - 0.064
     - 0.5
   * - 4
     - 34
     - -0.007 to 0.170
     - 0.177
     - -0.103 to -0.025
     - 0.078
     - 0.5
   * - all
     - 170
     - -0.048 to 0.212
     - 0.259
     - -0.103 to -0.018
     - 0.085
     - 1.0

Clock insertion (ns)
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - ff
     - Budget
   * - clk_rx at the capture flops
     - 2.401 to 2.562
     - 0.892 to 0.956
     - 3.0
   * - clk_core insertion
     - 3.026
     - 1.138
     - 3.5
   * - clk_core skew
     - 0.544 (ok)
     - 0.249 (ok)
     - 0.7
   * - clk_core earliest, latest
     - 2.483, 3.026
     - 0.889, 1.138
     - 

The earliest clk_core pin is ``g_group[0].u_sequencer.g_word[1].word_value[18]$_DFF_P_/CLK`` and the latest ``u_combiner.g_group[3].program_term[11]$_DFF_P_/CLK`` at ss.

Transmit lanes (ns)
-------------------

.. list-table::
   :header-rows: 1

   * - Lane
     - Arrival at ss
     - Spread at ss
     - To inverter at ss
     - Arrival at ff
     - Spread at ff
     - To inverter at ff
   * - 0
     - 2.943 to 2.947
     - 0.004
     - 0.012
     - 1.107 to 1.109
     - 0.002
     - 0.006
   * - 1
     - 2.938 to 2.942
     - 0.004
     - 0.018
     - 1.105 to 1.107
     - 0.002
     - 0.009
   * - 2
     - 2.940 to 2.955
     - 0.016
     - 0.016
     - 1.105 to 1.113
     - 0.008
     - 0.008
   * - 3
     - 2.938 to 2.950
     - 0.012
     - 0.018
     - 1.105 to 1.110
     - 0.005
     - 0.009

The clk_tx inverter's input sees the clock at 2.956 ns at ss and 1.114 ns at ff. The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.

