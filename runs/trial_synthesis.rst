Trial synthesis and combining-buffer depth
==========================================

The first synthesis of the complete RTL (commit a715ad3, both revisions) was used to set
``COMBINE_DEPTH``. The block was mapped to the slow standard-cell library with Yosys
(``read_slang``, ``synth -flatten``, ``dfflibmap``, ``abc -D 7000``), with the ten macros
as black boxes, at each legal depth.

.. list-table:: Base revision, mapped with Yosys and ABC
   :header-rows: 1

   * - ``COMBINE_DEPTH``
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - 8
     - 29,822
     - 5,206
     - 524,842
   * - 12
     - 31,397
     - 5,518
     - 552,979
   * - 16
     - 33,270
     - 5,834
     - 580,848
   * - 20
     - 35,200
     - 6,154
     - 610,911

Depth 8 comes nearest the planned 29,000 cells and was chosen. The workload run still
sustains 994 update beats per kcycle against the required 750, because the four banks drain
in parallel and a group of two entries empties in every cycle that no read owns the data
macros.

The flow's own synthesis (ORFS with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``) maps
to more and smaller cells. The sign-off size check read 41,436 logic cells (buffers and ties
aside) and 5,834 registers on the base netlist at depth 16. At depth 8 the flow's synthesis
gives the figures below.

.. list-table:: Flow synthesis at depth 8
   :header-rows: 1

   * - Revision
     - Logic cells
     - Flops
   * - base
     - 36,863
     - 5,206
   * - final
     - 41,404
     - 5,694

The design is therefore about 27% (base) and 43% (final) over the planned 29,000 cells.
Flops are close to half of the standard-cell area, most of them in the entry state (64 sets
of four ways), the port skid buffers, the snoop capture and response registers and the ring
bridge. No function was cut to reach the plan, and the specification now states the measured
size. The locked ceiling of 58,000 cells, and the size check's 1.5 times that, are met.
