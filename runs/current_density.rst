==================================
Current density in the supply grid
==================================

The signoff command's ``ir`` check computes the static drop but does not judge current density. It leaves the current of every segment of its resistance network in ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. ``make current-density`` (flow/current_density.tcl) holds each segment to the kit's DC limit at 90 C, read from the ``DCCURRENTDENSITY AVERAGE`` lines of the sky130_fd_sc_hd technology LEF. The LEF gives them for a junction temperature of 90 C, below the 100 C of the slow corner, and the analysis takes the typical corner's power, so the check does not cover electromigration at the hottest corner. A wire segment gets the width of the supply shape that it lies in (straps, rails and the SRAM ring pins), and a via segment gets the cut count of the via between its two nodes. The limits are in mA per um of width for routing layers and in mA per cut for vias, as the LEF's comments state. A segment that the script cannot match to a shape fails the check. ``make current-density-bad`` raises one met1 rail segment to 0.1 A in a copy of the analysis, and the script must fail on it.

The currents are those of the signoff command's drop analysis: the workload's power at tt_025C_1v80 (106.4 mW) with 5 mW for each SRAM, fed at the met5 pins on the west and east edges.

Ninth layout
============

The script was first run on the final database of the ninth layout (``make signoff`` on a clean checkout of commit 27163ea, the build of this machine, below). It judged all 590,121 segments and found one over its limit:

.. code-block:: text

   layer    ratio        mA   limit mA net  at (um)            shape
   met1     0.034    0.0462     1.3440 VDD  335.57 704.48      0.48 um wide
   met4     0.310    3.6630    11.8320 VSS  2833.67 214.88     1.74 um wide
   met5     0.172    2.8060    16.2720 VDD  2830.27 1506.88    1.60 um wide
   via      0.033    0.0474     1.4500 VSS  349.37 701.76      5 cuts
   via2     0.025    0.0474     1.9200 VSS  349.37 701.76      4 cuts
   via3     0.025    0.0474     1.9200 VSS  349.37 701.76      4 cuts
   via4     1.083    2.6970     2.4900 VDD  2830.27 1506.88    1 cuts
   segments judged 590121, over the limit 1, without a shape 0
   current density: FAIL, 1 segments over the kit's DC limit

The via4 at (2830.27, 1506.88) joins a VDD met5 strap to the east met4 side of the ``vccd1`` ring of ``u_tables.u_bp_ram_1.u_sram``, at the height of the macro's centre. The drop analysis puts the macro's whole current (5 mW, 2.78 mA at 1.8 V) into its pin at one node, and the via next to that node carries 2.70 mA of it. In the macro itself the current enters its ring at every via along both met4 sides, so the figure overstates the load of this via. The same node on ``u_bp_ram_3`` gives the worst met4 segment (the ring side, 1.74 um wide, 0.31 of its limit) and the worst VSS via4 (2.41 mA). The next via4 carries 2.11 mA, and no other via4 carries more than 1.5 mA. Every segment of the standard-cell grid is below 0.2 of its limit.

The cause of the miss is the via size. A met5 strap 1.6 um wide leaves room for one via4 cut (0.8 um cut, 0.31 um met5 enclosure), so every met4 to met5 connection has one cut and 2.49 mA of capacity.

Fix
---

The met5 straps were widened from 1.6 to 3.2 um at the same pitch (flow/pdn.tcl, commit 7f5a219). The met4 to met5 vias then have two cuts, apart from four single-cut vias at met4 strap ends below ``u_window_ram`` (y = 1,248.14 um), which carry about 0.02 mA each. Met5 carries no signal routing, so the change takes no routing track. It left 77 crossings at the ends of met4 straps without a via (``PDN-0110``, 10 before), where a met5 strap overlaps a strap end that stops at an SRAM halo by less than a cut. The stages up to taps were unchanged, so the build of the ninth layout was copied and ``make signoff`` reran from the power grid on.

Tenth layout
============

Global placement, repair and global route gave the ninth layout's figures again. The detailed route came out differently, with one antenna net left that the ECO repaired, and the sign-off's setup slack at ss in ``func`` rose from +0.009 to +0.165 ns.

.. code-block:: text

   layer    ratio        mA   limit mA net  at (um)            shape
   met1     0.030    0.0402     1.3440 VSS  1190.71 761.60     0.48 um wide
   met4     0.296    3.4990    11.8320 VSS  2833.67 214.88     1.74 um wide
   met5     0.103    3.3670    32.5440 VDD  2830.27 1506.88    3.20 um wide
   via      0.033    0.0481     1.4500 VSS  349.37 701.76      5 cuts
   via2     0.025    0.0481     1.9200 VSS  349.37 701.76      4 cuts
   via3     0.025    0.0481     1.9200 VSS  349.37 701.76      4 cuts
   via4     0.650    3.2380     4.9800 VDD  2830.27 1506.88    2 cuts
   segments judged 590125, over the limit 0, without a shape 0
   current density: pass

The via beside the SRAM's injection node now carries 3.24 mA, more than the macro's own 2.78 mA, so part of the current for the cells near the macro also flows through the ring. That path was not traced further. Its two cuts leave 35% of the limit. ``make current-density-bad`` failed on the raised rail segment (ratio 74.4), as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth layout
     - Tenth layout
   * - worst via4, ratio to the limit (current, cuts)
     - 1.083 (2.70 mA, 1 cut)
     - 0.650 (3.24 mA, 2 cuts)
   * - worst met5 segment
     - 0.172
     - 0.103
   * - static drop VDD / VSS (signoff ir)
     - 0.27% / 0.25%
     - 0.17% / 0.15%
   * - segments over the limit
     - 1
     - 0
