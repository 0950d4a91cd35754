.. ===========================================================================
.. r02_placement.rst : placed timing at the slow corner, three passes
.. ===========================================================================

===================================
R02 Placement and placed timing
===================================

1. Runs
=======

Each pass ran ``make place place-report`` on the full design with eight
clients: synthesis, the floorplan at 52% utilization and 1.5:1, macros
placed by query, pins on their edges, the power grid, the scan-flop swap and
16 chains stitched by location, global and detailed placement. Timing was
read at SS (0.63 V, 100 C) on the flow's merged constraints, with ideal
clocks, placement parasitics, 5% derates (10% on the typical-only macros),
the 3% setup uncertainty, scan flops and clock gates in place.

2. Results
==========

The three passes are given in the following table. WNS and TNS are those of
``clk_core``; the other clocks met with wide margins in every pass.

====  ===============================================  ========  =========  =========
Pass  Change before the pass                           WNS (ps)  TNS (ns)   Failing
====  ===============================================  ========  =========  =========
1     first placement                                  -236      -11.1      not read
2     one return register at the root of the read      -164      -10.7      180
      tree of the packet buffers
3     residue select one stage ahead in the            +25       0.0        0
      encapsulator; setup repair before legalization
4     scrambler next state by constant selects (R03),  +5.4      0.0        0
      from a clean clone through ``make ci``
====  ===============================================  ========  =========  =========

The worst path of pass 1 started at a packet buffer's read register and
crossed the AND-OR return tree along the macro row into the encapsulator's
realignment shifter:

::

   Startpoint: u_packet_buffers.kgmp_gated_bank_1.read_select[6]
   Endpoint:   u_encapsulator.kgmp_gated_bank_4.s5_res_data[156]
   -236.1   slack (VIOLATED)

The read registers now give way to the macro outputs at the leaves of the
tree and one return register at its root, which also removed 1,024 flops.

In pass 2 all 180 failing endpoints lay in the encapsulator. The worst ran
from the stage-3 client register, whose select fanned out over the 184-bit
residue multiplexer, into the header shift:

::

   Startpoint: u_encapsulator.kgmp_gated_bank_4.s3_client[1]
   Endpoint:   u_encapsulator.kgmp_gated_bank_4.s4_prefill[108]
      10   32.2  183.5  156.2  454.2 v _117317_/Y (BUFx2_ASAP7_75t_R)
      10   19.2  122.9  167.6  621.8 v _117318_/Y (BUFx2_ASAP7_75t_R)
   -164.5   slack (VIOLATED)

The residue is now read in stage 2 into its own register. Only four
endpoints then failed before repair, and setup repair cleared them.

The worst slack per clock of pass 3 is given in the following table. Pass
4 placed the netlist with the scrambler fix of run R03 from a clean clone
(commit d4de16c): ``clk_core`` +5.4 ps at the lane select into
``line_data``, ``clk_cli`` +778.7 ps, ``hclk`` +1,388.0 ps, 84,964 cells,
15.4% SLVT and 52.01% utilization at the floorplan. The README quotes pass
4.

==========  ============  ===============================================
Clock       Setup (ps)    Worst endpoint
==========  ============  ===============================================
clk_core    +25.0         crossbar read pointer, from the synchronized
                          core reset
clk_cli     +771.6        ``cli_credit_chan[1]`` output
hclk        +1,384.6      ``ahb_hrdata`` register
scan_clk    +3,776.4      scan enable into an encapsulator context flop
==========  ============  ===============================================

The worst ``clk_core`` path of pass 3 is the synchronized core reset, which
reaches every synchronous reset of the core through a buffer tree:

::

   Startpoint: u_clock_reset.u_core_reset.held
   Endpoint:   u_crossbar.g_rotate[6].read_pointer[3]
   915.5   data arrival time
    25.0   slack (MET)

The placed design holds 84,670 cells (14.2% SLVT) and 24,706 um2 of cell
and macro area. Every one of the 13,360 flops outside the reset
synchronizers is a scan flop, and 36 clock gates remain after synthesis.

3. Next
=======

The reset net is the next long path. A register stage per unit on the
synchronized core reset would take it out of the critical set at the cost
of one cycle of reset release. Hold was not repaired at placement: the
merged constraints show a clock-gating check on the test muxes' select
(``scan_mode``) and removal on the reset synchronizers, both for the clock
tree stage to settle. Routing, the clock trees and parasitic extraction
are not done, so these figures rest on placement estimates and on the
typical-only SRAM views.
