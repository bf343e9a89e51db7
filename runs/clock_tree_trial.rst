Trial clock tree of the base revision
=====================================

The flow's tree stage ran once on the base placement of commit 5cb757e, with four threads
(ORFS ``cts`` with ``flow/cts.tcl`` as its post-tree step), to see what the tree and the
repair that follows it cost before the RTL changes. It took 3 min 31 s.

The tree builder found one macro net (29 SRAM clock pins) and one register net (3,102 sinks,
499 clusters of at most 8) on ``clk``, and a branch behind each clock gate: the tag and data
capture registers (128 and 300 sinks), the snoop's held data and response registers (264
and 261), the combining-buffer slots (72 to 74 each) and the counters (16 each).

With the clocks propagated, the worst setup path moved to the enables of the combining
buffer's clock gates (``u_buffer.g_group[2].g_slot[1].u_gate.cell/GATE``), because a gate
sits at the root of its branch and sees its clock earlier than the flops it feeds. The
repair printed::

    Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0*  |       0 |       0 |        0 | ... |   -2.661 |     -493.7 |     -985.9 |   1607
    final  |      26 |     467 |      160 | ... |   -0.254 |       -7.9 |       -1.5 |     20
    [INFO RSZ-0046] Found 510 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 261 hold buffers.

Setup ended at -0.254 ns with 20 endpoints, all at the snoop response register, and hold
at the fast corner was repaired with 261 buffers, most of them on the data SRAM inputs
(``A_DIN``) and the scan inputs of the buffer slots. Skew at the port registers, the
routed timing and the final revision were not measured in this run.
