===========
Skew report
===========

Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) on the final database of the ninth layout, make signoff on a clean checkout, commit e99340b, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.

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
     - -0.086 to 0.102
     - 0.188
     - -0.134 to -0.051
     - 0.083
     - 0.5
   * - 1
     - 32
     - -0.102 to 0.210
     - 0.312
     - -0.138 to -0.018
     - 0.120
     - 0.5
   * - 2
     - 32
     - -0.087 to 0.116
     - 0.202
     - -0.132 to -0.050
     - 0.083
     - 0.5
   * - 3
     - 32
     - -0.054 to 0.196
     - 0.250
     - -0.098 to -0.037
     - 0.061
     - 0.5
   * - 4
     - 32
     - -0.065 to 0.158
     - 0.223
     - -0.103 to -0.050
     - 0.053
     - 0.5
   * - all
     - 162
     - -0.102 to 0.210
     - 0.312
     - -0.138 to -0.018
     - 0.120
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
     - 2.445 to 2.618
     - 0.911 to 0.994
     - 3.0
   * - clk_core insertion
     - 3.036
     - 1.126
     - 3.5
   * - clk_core skew
     - 0.554 (ok)
     - 0.216 (ok)
     - 0.7
   * - clk_core earliest, latest at ss
     - 2.482, 3.036
     - 0.909, 1.126
     - 

The earliest clk_core pin is ``u_tables.breakpoint_3_read_data[23]$_DFF_P_/CLK`` and the latest ``u_registers.gain_c[3]$_DFFE_PN0P_/CLK`` at ss.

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
     - 2.862 to 2.866
     - 0.004
     - 0.014
     - 1.074 to 1.076
     - 0.002
     - 0.007
   * - 1
     - 2.857 to 2.862
     - 0.005
     - 0.019
     - 1.072 to 1.074
     - 0.003
     - 0.010
   * - 2
     - 2.862 to 2.875
     - 0.013
     - 0.014
     - 1.074 to 1.081
     - 0.007
     - 0.007
   * - 3
     - 2.862 to 2.866
     - 0.005
     - 0.014
     - 1.074 to 1.076
     - 0.002
     - 0.007

The clk_tx inverter's input sees the clock at 2.876 ns at ss and 1.081 ns at ff. The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.

