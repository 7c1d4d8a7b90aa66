..
   ============================================================================
   integration.rst : integration notes for the srl block
   ============================================================================

=======================================
Scorpius-SRL integration notes
=======================================

1 Block
=======

``srl`` is the speculative store redo log of one core, a flat ASAP7 block of
about 320 by 80 um with 20 SRAM macros, placed between the core's load-store
unit to the north and its L1D to the south. It runs on the core clock at
1,111 ps, with an AXI4-Lite control port at half that rate. The ports and the
rules seen at them are given in the Scorpius-SRL interface specification, and
the inside of the block in the Scorpius-SRL specification. These notes give
what the chip team needs to place, clock, power and time the block.

The outline is an estimate until RTL freeze (specification, section 11.1). No
hand-off view has been built at the time of writing, and no figure below has
been measured unless it says so.

2 Pins
======

2.1 Sides
---------

The ports are grouped by side, following the data flow from the LSU in the
north to the L1D in the south. The sides and pin counts are shown in the
following table.

=======  =====================================================  =====  ======
Edge     Ports                                                  Pins   Layer
=======  =====================================================  =====  ======
North    ``ret*``, ``ld*``                                      517    M5
South    ``drn*``                                               119    M5
West     ``ckpt*``, ``rwd*``, ``perr*``                         30     M4
East     ``s_axi_*``, ``clk``, ``aclk``, ``rst_n``,             139    M4
         ``aresetn``, ``scan_*``
=======  =====================================================  =====  ======

Supply pins are the M9 straps of section 5. The LEF abstract gives the exact
position and layer of every pin.

2.2 Order
---------

Each group below is placed in the order listed, and the signals within a
group in the order of the port tables of the Scorpius-SRL interface
specification, section 2. The bits of a bus run in
ascending order, west to east on the north and south edges and north to
south on the west and east edges. The order along each edge is shown in the
following table.

=======  ==================  ===================================================
Edge     Direction           Groups
=======  ==================  ===================================================
North    west to east        ``ld0_rsp_*``, ``ld0_req_*``, ``ret0_*``,
                             ``ret_ready``, ``ret1_*``, ``ld1_req_*``,
                             ``ld1_rsp_*``
South    west to east        ``drn_valid``, ``drn_ready``, ``drn_addr``,
                             ``drn_mask``, ``drn_data``
West     north to south      ``ckpt_take_*``, ``ckpt_commit_valid``,
                             ``ckpt_req``, ``rwd_*``, ``perr_*``
East     north to south      ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``,
                             ``s_axi_ar*``, ``s_axi_r*``, ``clk``, ``aclk``,
                             ``rst_n``, ``aresetn``, ``scan_en``, ``scan_in``,
                             ``scan_out``
=======  ==================  ===================================================

The north and south pins stand over the spine, between banks 3 and 4, where
their port registers sit. The spine is about 99 um wide, so the 517 north
pins stand about 0.19 um apart, one on every fourth M5 track. The west and east pins stand above
the bank columns, which fill the south part of those edges, in the band of
about 30 um that carries the row's wiring.

3 Clocks
========

``clk`` is the core clock (1,111 ps). ``aclk`` (2,222 ps) must be ``clk``
divided by two from the same source, with its rising edges aligned to rising
edges of ``clk`` at the block's pins. The block times the two as one
synchronous system and has no synchronizer between them. Uncertainty is 33 ps
for setup and 8 ps for hold.

Port budgets count from the mean clock arrival at the port registers, not
from the clock pins. The core's registers that drive or capture a port
therefore see the budgets of the interface specification only when their
clock arrives at the same time as that mean. The core must treat the block's
``clk`` and ``aclk`` pins as sinks with the block's insertion delay, and
deliver the clocks to them early by that amount. The port registers are
ungated and balanced to the mean, and the ``aclk`` tree is balanced to the
mean insertion delay of ``clk``, so one figure serves both clocks.

The input and output delays that the core must meet are those of the
Scorpius-SRL specification, section 10.3, with every minimum delay at 0 ps.

The insertion delay is not yet measured. It will be stated here from the
first clock-tree run, as the mean arrival at the port registers at the slow
and the fast corner, with the spread of the port registers around it.

4 Resets
========

Both resets are synchronous and active low, ``rst_n`` to ``clk`` and
``aresetn`` to ``aclk``. Each resets its own domain only. The first cycles
in which the ports may be used are shown in the following table, for
``rst_n`` first high again in ``clk`` cycle *R* and ``aresetn`` first high
again in ``aclk`` cycle *G*.

=============================  ==================================================
Port                           First allowed cycle
=============================  ==================================================
``ld0_req_*``, ``ld1_req_*``   *R* + 4, answered MISS until the index is cleared
``ckpt_take_*``,               *R* + 4
``ckpt_commit_valid``
``rwd_*``                      *R* + 4
``ret*``                       when ``ret_ready`` is high, from *R* + 132 at the
                               earliest
``drn*``                       presents nothing until stores have committed
``s_axi_*``                    ``aclk`` cycle *G* + 2, and throughout a core
                               reset
=============================  ==================================================

A core reset acts four cycles after ``rst_n`` falls at the pin and loses every
store in the log, including committed stores not yet drained. The LSU and the
ROB must therefore be reset with it. An AXI reset alone leaves the core side
running and the hash seed in use unchanged.

5 Power
=======

The block's supply pins are its VDD and VSS straps on M9. They stand for the
core's own grid and must be connected to it along their whole length. M8
straps beneath them carry the supply down to the M5 and M6 straps and the M1
and M2 rails. Signals use M1 to M7 only, so M8 and M9 are free for the grid
over the whole block.

The block's static IR drop is held to 2% of the supply on each rail at the
slow corner, 12.6 mV of 0.63 V, counted from its M9 pins. The drop in the
core's grid above those pins adds to it and must be budgeted by the chip. The
20 macros are counted at 28.8 mW together (1.5 mW for each log RAM and 1.2 mW
for each index RAM), all active at once. The standard-cell power is taken
from the block's sustained workload and is not yet estimated.

6 Hand-off views
================

The Makefile target ``handoff`` builds the views from the routed database into
``build/handoff/``. They are listed in the following table.

==================  ==============================================================
File                View
==================  ==============================================================
``srl.gds``         layout, with the SRAMs as empty cells of their abstracts
``srl.lef``         abstract, pins of every edge in order, M1 to M8 blocked,
                    supply pins on M9
``srl_ss.lib``      Liberty timing model of the ports, slow corner
``srl_ff.lib``      Liberty timing model of the ports, fast corner
``srl.v``           routed netlist
``srl.spef``        parasitics extracted from the routed design
``srl_func.sdc``    constraints of the functional mode
``srl_shift.sdc``   constraints of the scan shift mode
==================  ==============================================================

Every input is captured in a register and every output is driven from one
(specification, section 10.3). The Liberty model therefore holds only setup
and hold checks and clock-to-output arcs against ``clk`` and ``aclk``, and no
arc from an input to an output.

7 What rests on the abstract SRAM models
========================================

The 20 macros are the kit's ``fakeram7_128x64`` and ``fakeregfile_128x64``,
which are abstract views and not real memories. Their Liberty models give one
table, characterized at 0.7 V and 25 C, for every corner. The figures and
views that rest on them are marked as estimates, and are listed in the
following table.

===============================  ================================================
Item                             What the abstract model supplies
===============================  ================================================
outline and macro placement      macro sizes, 16.72 x 21.6 um and 8.36 x 33.6 um
load pipeline timing             218 ps clock to output, 50 ps setup, at every
                                 corner
hold buffers                     50 ps hold on every RAM input
IR drop                          the stated 1.5 mW and 1.2 mW for each RAM, and
                                 supply pins on M4
GDS, DRC and LVS                 no layout inside the RAMs
routing over the RAMs            blockage of M1 to M4 only
===============================  ================================================

With real memories the load pipeline's cycles 2 and 4, the RAM hold fix, the
outline and the IR drop must be checked again. The port budgets do not depend
on the memories, because no port path passes through one.
