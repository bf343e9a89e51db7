Clock slew, snoop response gate and synthesized cells at f8fa89c
================================================================

This record follows three figures of the runs record Second routed pass at f8fa89c: the clock
slew misses at typ_1p20V_25C, the enable of the snoop response clock gate, and the synthesized
cell counts of the two revisions. The databases, logs and sign-off runs of that pass
(``build/flow/VARIANT`` and ``build/signoff/whole-VARIANT``) were read as they are. No flow
stage was run on them. The trials ran on copies, on two threads, with the scripts of commit
77372ed.

Slot clock slew
---------------

Sign-off's clocks check fails on the leaf pins of one slot clock on each revision, and on one
more pin on base::

   FAIL slew/func/typ_1p20V_25C  265.21 ps (at most 150), u_buffer.g_group[2].g_slot[1].data_q[14]$_DFF_P_/CLK; 6 of 5349 pins over
   FAIL slew/func/typ_1p20V_25C  246.45 ps (at most 150), u_buffer.g_group[3].g_slot[0].data_q[22]$_DFF_P_/CLK; 4 of 5839 pins over

The clock gate is not the cause. Each ``sg13g2_slgcp_1`` drives only the root buffer of its
tree, 5 to 8 um away, with 86 ps of slew at its output. It is the kit's only size and the
platform lists it as don't-use, so the resizer cannot size it up, and it does not need to.

The tree builder does build a tree behind every gate. Each slot clock (72 or 74 registers) gets
a four-level H-tree of ``sg13g2_buf_16`` whose 16 last buffers drive 4 or 5 registers each. The
builder clustered the register sinks only of the nets with 261 sinks or more, and its report
gives ``Leaf buffers 0`` for every slot net, so the registers hang on the H-tree's branch
buffers.
The registers of one slot spread over about 830 by 270 um on both sides of the column of check
macros (x = 649 to 885 um), and the branch points that fall on those macros are placed in the
channels between the bank rows. Some leaf buffers end far from their registers, and the routed
leaf nets then run for about a millimetre:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Registers
     - Buffer to their centre
     - Routed wire
     - Worst slew at typ
   * - base, ``clknet_4_0__leaf_u_buffer.g_group[2].g_slot[1].slot_clk``
     - 5
     - 478.8 um
     - 1,195 um
     - 265.2 ps
   * - base, ``clknet_4_1__leaf_u_buffer.g_group[3].g_slot[0].slot_clk``
     - 4
     - 199.5 um
     - 961 um
     - 164.9 ps
   * - final, ``clknet_4_5_0_u_buffer.g_group[3].g_slot[0].slot_clk``
     - 4
     - 180.2 um
     - 1,212 um
     - 246.4 ps

With placement parasitics the worst base pin reads 147.4 ps after the tree, just under the
limit, and no repair of the flow touches clock nets, so nothing showed the miss before sign-off.

The fix is ``flow/clock_leaves.tcl``, which ``flow/cts.tcl`` now sources right after the tree.
It moves every leaf buffer that lies farther than ``CTS_CLUSTER_DIAMETER`` (60 um) from the
centre of its registers to that centre, with the tree's dummy loads on the same net, and
legalizes. The long wire then hangs on the branch above, where it drives one buffer input. On
copies of ``4_cts.odb`` it moved 75 of 829 leaf buffers on base and 61 of 883 on final, the
three nets above among them, and legalization moved no cell more than 70 um. The slew was read
with ``flow/clock_slew.tcl`` at typ_1p20V_25C::

   FLOW_ODB=DATABASE FLOW_SDC=constraints/func.sdc [FLOW_GLOBAL_ROUTE=1] openroad -no_init -threads 2 -exit flow/clock_slew.tcl

.. list-table:: Register clock pins at typ_1p20V_25C, tree databases of f8fa89c
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - Leaf buffer farthest from its registers' centre
     - 478.8 um
     - 63.4 um
     - 514.8 um
     - 58.6 um
   * - Mean distance over all leaf buffers
     - 22.8 um
     - 9.5 um
     - 22.1 um
     - 9.8 um
   * - Worst slot register, placement parasitics
     - 147.4 ps
     - 61.5 ps
     - 121.2 ps
     - 46.8 ps
   * - Worst slot register, global routes
     - 176.1 ps
     - 105.8 ps
     - 122.3 ps
     - 113.3 ps
   * - Worst register, global routes (pins over 150 ps)
     - 193.2 ps (9)
     - 173.2 ps (2)
     - 207.9 ps (3)
     - 236.7 ps (2)

The pins still over 150 ps on the global routes are ``u_tags.captured[100]`` and
``u_snoop.lookup_addr[14]`` on base and ``u_tags.fix_word[39]`` and ``[46]`` on final. Their
nets were not moved. Their global routes detour through the congested channel beside the tag
macros, and the routed databases read 107, 116 and 103 ps on them. ``flow/port_skew.tcl`` read
the same arrivals at the port registers before and after the move on both revisions (mean 2.416
and 2.641 ns at slow with placement parasitics), since no port register hangs on a moved leaf
except two scan registers of the slots.

The script reproduces sign-off's figures on the routed databases with sign-off's typical SPEF
(``FLOW_SPEF=build/signoff/whole-VARIANT/parasitics/typ_1p20V_25C.spef``): 265.2 ps with 6 pins
over on base and 246.4 ps with 4 on final. On ``3_place.odb`` it fails, because the registers
still hang on the clock port's net.

A tree built with ``-no_obstruction_aware`` on a copy of the base ``3_place.odb``, the flow's
other arguments unchanged, left the worst leaf buffer 260 um from its registers and read 96 ps
on the slots with placement parasitics. It was not taken, because ``CTS_ARGS`` would have to
repeat every argument of the flow and the distance stays long. Splitting the slot gates in the
RTL was not needed and not tried.

Not run: the tree stage and routing with the change, so the routed slew, the repair on the tree
and sign-off's verdict are still open.

Snoop response gate
-------------------

The enable of ``u_snoop.u_response_gate`` misses its clock gating setup at slow_1p08V_125C on
both revisions. The figures come from an ``openroad -threads 2`` session with the slow views,
``6_final.odb``, ``constraints/func.sdc`` as sign-off reads it and ``6_final.spef``, with
``report_checks -to u_snoop.u_response_gate.cell/GATE -format full_clock_expanded``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Arrival at the gate's clock pin
     - 1.254 ns
     - 2.060 ns
   * - Mean arrival at the registers of ``clk``
     - 2.455 ns
     - 2.744 ns
   * - Enable driver and routed length
     - ``sg13g2_nor2_1``, 937 um
     - ``sg13g2_buf_1``, 1,181 um
   * - Slew at ``GATE`` and library setup time
     - 2.341 and 0.582 ns
     - 1.426 and 0.475 ns
   * - Enable slack
     - -0.436 ns
     - -0.186 ns
   * - Enable slack in sign-off, with its own extraction
     - -0.799 ns
     - -0.144 ns
   * - Enable slack after the tree's repair, placement parasitics
     - -0.071 ns
     - +0.029 ns
   * - Enable slack with the last two drivers sized up
     - +0.760 ns
     - +1.246 ns

The base path ends::

   2.550    5.123 ^ input external delay
   0.240    5.375 ^ input5067/X (sg13g2_buf_1)
   0.368    5.743 v _81251_/Y (sg13g2_nor2_1)
   0.380    6.124 v place28035/X (sg13g2_buf_1)
   1.900    8.024 ^ _81351_/Y (sg13g2_nor2_1)           fanout 3, 0.184 pF, slew 2.340
   0.044    8.068 ^ u_snoop.u_response_gate.cell/GATE (sg13g2_slgcp_1)
  -0.582    7.631   library setup time
           -0.436   slack (VIOLATED)

The gate sits at x = 1,113 um (base) and 1,180 um (final) among the response registers, which
line the snoop ports from x = 460 to 1,820 um, while the logic that forms ``response_load`` from
``snp_rsp_ready`` sits near x = 480 um. The enable thus crosses 640 to 700 um on one weak
driver, and on base its slew also breaks the Liberty limit in sign-off's ``max_slew.rpt``
(2.609 ns against 2.507). Like every gate at the root of its own tree, the gate is clocked
early, 1.20 ns (base) and 0.68 ns (final) before the mean. In the reported paths the input
delay counts from 2.573 and 3.202 ns and the gate's clock arrives at 1.135 and 1.864 ns, which
leaves the enable 3.1 and 3.2 ns before its setup time. That is enough for four cells once they
drive the wire properly. Replacing ``_81351_`` and ``place28035`` with ``sg13g2_nor2_2`` and
``sg13g2_buf_4`` (final: ``_147179_`` and ``place30365``) on the same wires gives the last row
of the table.

The fix is timing repair on the routed block, which sizes or buffers this net, as the timing
ECO stage (``make final``) will once it runs on this design. Neither the clock arrival at the
gate nor the constraints need to change. The slot gates' enables miss too (six gates on base
and four on final, -0.06 to -0.48 ns, from ``u_entries``, ``u_scrubber`` and ``u_data``
registers), among sign-off's setup misses.

Synthesized cells
-----------------

``python3 scripts/netlist_cells.py`` on the two ``1_2_yosys.v`` netlists:

.. list-table::
   :header-rows: 1

   * - Cells
     - Base
     - Final
   * - All (sign-off's synth_cells leaves out the 10 macros)
     - 52,972
     - 93,542
   * - Buffers
     - 12,552
     - 49,542
   * - Inverters
     - 3,696
     - 4,390
   * - Ties and delay cells
     - 2 and 2
     - 2 and 14
   * - Flops and clock gates
     - 5,349 and 19
     - 5,839 and 19
   * - Other logic
     - 31,342
     - 33,726
   * - Logic cells (no buffers, ties, delay cells or macros)
     - 40,406
     - 43,974
   * - Buffers with 1, 2 to 4 and 5 to 8 loads
     - 12, 6,818 and 5,720
     - 21,426, 28,111 and 1

The two revisions were synthesized alike. Their synthesis logs differ only in paths, run time
and hash. Both ran side by side, with Yosys 0.69, the area script, the same don't-use list and
``-D 7299``. ``REMOVE_ABC_BUFFERS`` acts at the floorplan, not in synthesis. Synthesis of both
revisions again from commit 7934928 (ORFS ``synth`` with ``flow/config.mk``, into a build folder
of its own) gave the same counts (52,972 and 93,542), so no old run is involved and
``flow/config.mk`` needs no change.

The gap is ABC's buffering in the area script (``buffer -c``, ``upsize -c`` and ``dnsize -c``
after mapping). On final it buffers at low fanout, with one to four loads a buffer, where on
base a buffer carries two to eight. Why ABC treats the final netlist so is not known. The flow
throws these buffers away at the floorplan::

   [INFO RSZ-0026] Removed 12554 buffers.     (base, 12,552 buffers and 2 delay cells)
   [INFO RSZ-0026] Removed 49556 buffers.     (final, 49,542 and 14)

Timing-driven placement then inserts 6,414 and 6,891 buffers on 1,048 and 1,098 nets, 7% apart.
Compare logic cells, not synth_cells. Note that ``-D`` has no effect with the area script,
because the script holds no ``{D}``. A synthesis of final with ``ABC_CLOCK_PERIOD_IN_PS=20000``
gave a byte-identical netlist.
