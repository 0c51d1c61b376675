===========
Skew report
===========

Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) on the final database of the eighth layout, commit 4def630, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.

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
     - -0.090 to 0.098
     - 0.188
     - -0.136 to -0.052
     - 0.083
     - 0.5
   * - 1
     - 32
     - -0.104 to 0.199
     - 0.304
     - -0.139 to -0.021
     - 0.118
     - 0.5
   * - 2
     - 32
     - -0.092 to 0.115
     - 0.207
     - -0.134 to -0.051
     - 0.083
     - 0.5
   * - 3
     - 32
     - -0.052 to 0.185
     - 0.237
     - -0.098 to -0.039
     - 0.058
     - 0.5
   * - 4
     - 32
     - -0.065 to 0.151
     - 0.217
     - -0.103 to -0.052
     - 0.051
     - 0.5
   * - all
     - 162
     - -0.104 to 0.199
     - 0.304
     - -0.139 to -0.021
     - 0.118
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
     - 2.448 to 2.620
     - 0.912 to 0.994
     - 3.0
   * - clk_core insertion
     - 3.182
     - 1.175
     - 3.5
   * - clk_core skew
     - 0.702 (FAIL)
     - 0.264 (ok)
     - 0.7
   * - clk_core earliest, latest at ss
     - 2.481, 3.182
     - 0.911, 1.175
     - 

The earliest clk_core pin is ``u_tables.breakpoint_3_read_data[23]$_DFF_P_/CLK`` and the latest ``u_tables.u_integrator_ram.u_sram/clk0`` at ss.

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
     - 2.867 to 2.871
     - 0.004
     - 0.013
     - 1.077 to 1.079
     - 0.002
     - 0.007
   * - 1
     - 2.860 to 2.867
     - 0.006
     - 0.020
     - 1.074 to 1.077
     - 0.003
     - 0.010
   * - 2
     - 2.867 to 2.880
     - 0.013
     - 0.013
     - 1.077 to 1.084
     - 0.007
     - 0.007
   * - 3
     - 2.867 to 2.872
     - 0.005
     - 0.014
     - 1.077 to 1.079
     - 0.002
     - 0.007

The clk_tx inverter's input sees the clock at 2.881 ns at ss and 1.084 ns at ff. The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.

