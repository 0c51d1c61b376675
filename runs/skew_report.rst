===========
Skew report
===========

Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) on the final database of the twelfth layout, make signoff in one run on a clean clone, commit ce5a8cd, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.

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
     - -0.058 to 0.167
     - 0.226
     - -0.109 to -0.049
     - 0.060
     - 0.5
   * - 1
     - 32
     - -0.065 to 0.190
     - 0.256
     - -0.109 to -0.041
     - 0.068
     - 0.5
   * - 2
     - 32
     - -0.102 to 0.139
     - 0.240
     - -0.118 to -0.057
     - 0.061
     - 0.5
   * - 3
     - 32
     - -0.085 to 0.154
     - 0.239
     - -0.116 to -0.051
     - 0.066
     - 0.5
   * - 4
     - 32
     - -0.164 to 0.101
     - 0.265
     - -0.157 to -0.069
     - 0.089
     - 0.5
   * - all
     - 162
     - -0.164 to 0.190
     - 0.355
     - -0.157 to -0.041
     - 0.116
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
     - 2.452 to 2.679
     - 0.932 to 1.011
     - 3.0
   * - clk_core insertion
     - 2.996
     - 1.128
     - 3.5
   * - clk_core skew
     - 0.605 (ok)
     - 0.246 (ok)
     - 0.7
   * - clk_core earliest, latest
     - 2.391, 2.996
     - 0.881, 1.128
     - 

The earliest clk_core pin is ``u_tables.breakpoint_3_read_data[31]$_DFF_P_/CLK`` and the latest ``g_group[3].u_sequencer.g_word[2].word_value[27]$_DFF_P_/CLK`` at ss.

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
     - 2.909 to 2.913
     - 0.004
     - 0.013
     - 1.096 to 1.098
     - 0.002
     - 0.007
   * - 1
     - 2.907 to 2.911
     - 0.004
     - 0.016
     - 1.094 to 1.097
     - 0.002
     - 0.008
   * - 2
     - 2.907 to 2.922
     - 0.014
     - 0.015
     - 1.095 to 1.102
     - 0.007
     - 0.008
   * - 3
     - 2.907 to 2.912
     - 0.005
     - 0.015
     - 1.095 to 1.097
     - 0.002
     - 0.008

The clk_tx inverter's input sees the clock at 2.922 ns at ss and 1.102 ns at ff. The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.

