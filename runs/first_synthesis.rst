===========================================
First synthesis and the cavity engine count
===========================================

The whole RTL at commit fdccf2a was synthesized with ``make synth`` (Yosys, ss_100C_1v60 Liberty, ABC mapping for the 12 ns clock) once for each allowed value of ``CAV_ENGINES``. The counts include buffers, ties and clock gates and leave out the seven macros (1.71 mm\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - ``CAV_ENGINES``
     - Cells
     - Flip-flops
     - Cell area (mm\ :sup:`2`)
   * - 1
     - 65,513
     - 6,899
     - 0.42
   * - 2
     - 78,988
     - 7,460
     - 0.49
   * - 4
     - 106,149
     - 8,542
     - 0.63

Each CORDIC engine costs about 13,500 cells and 0.07 mm\ :sup:`2`. The mapping for delay gives mostly two-input NAND gates and inverters, and every count lies above the requirements' figure of about 38,000 cells. One engine comes nearest to it, so ``CAV_ENGINES`` is set to 1, on four-sample averages. The count is still under the specification's planned size of 76,000 cells.

The first placement (``make place`` and the following stages) was run with two engines, before this choice. Its placed timing at ss with estimated parasitics and ideal clocks was already within 5% of every period (clk_core WNS -0.535 ns, clk_tx -0.339 ns, every other clock positive).
