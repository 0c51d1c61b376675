===========
Skew report
===========

Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) on the final database of the tenth layout, make signoff with the stages to taps from the clean build of e99340b, commit 7f5a219, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.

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
     - -0.095 to 0.093
     - 0.188
     - -0.137 to -0.053
     - 0.085
     - 0.5
   * - 1
     - 32
     - -0.109 to 0.198
     - 0.308
     - -0.141 to -0.022
     - 0.119
     - 0.5
   * - 2
     - 32
     - -0.096 to 0.111
     - 0.208
     - -0.136 to -0.053
     - 0.083
     - 0.5
   * - 3
     - 32
     - -0.059 to 0.190
     - 0.249
     - -0.100 to -0.039
     - 0.061
     - 0.5
   * - 4
     - 32
     - -0.073 to 0.153
     - 0.226
     - -0.106 to -0.052
     - 0.054
     - 0.5
   * - all
     - 162
     - -0.109 to 0.198
     - 0.308
     - -0.141 to -0.022
     - 0.119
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
     - 2.455 to 2.624
     - 0.914 to 0.996
     - 3.0
   * - clk_core insertion
     - 2.969
     - 1.102
     - 3.5
   * - clk_core skew
     - 0.510 (ok)
     - 0.196 (ok)
     - 0.7
   * - clk_core earliest, latest at ss
     - 2.458, 2.969
     - 0.906, 1.102
     - 

The earliest clk_core pin is ``u_tables.breakpoint_3_read_data[23]$_DFF_P_/CLK`` and the latest ``g_group[3].u_sequencer.g_word[3].word_value[22]$_DFF_P_/CLK`` at ss.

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
     - 2.855 to 2.859
     - 0.004
     - 0.014
     - 1.072 to 1.074
     - 0.002
     - 0.007
   * - 1
     - 2.849 to 2.855
     - 0.006
     - 0.020
     - 1.069 to 1.072
     - 0.003
     - 0.010
   * - 2
     - 2.855 to 2.868
     - 0.013
     - 0.013
     - 1.072 to 1.079
     - 0.007
     - 0.007
   * - 3
     - 2.851 to 2.861
     - 0.009
     - 0.017
     - 1.071 to 1.075
     - 0.004
     - 0.008

The clk_tx inverter's input sees the clock at 2.868 ns at ss and 1.079 ns at ff. The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.

