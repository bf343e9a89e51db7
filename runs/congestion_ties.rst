Tie cells and channel blockages against the bank-row overflow
=============================================================

The placement of commit 8332288 left 7,686 gcells of global-route overflow on the base
revision and 4,670 on the final revision, almost all of it over the bank rows, where no
vertical track exists. Three placements of the current RTL (ce9e143) were routed globally with
``make global-route`` (30 congestion iterations, four threads) and timed with
``make place-timing``. The last of them is the flow of commit b879b3f.

Diagnosis
---------

The nets in the congestion report of the first trial were traced to their cells. The worst
of them were not data nets but tie nets::

   net350: u_data.g_bank\[1\].u_data.macro/A_BIST_DIN[40](1125,230) u_data.g_bank\[1\].u_data.macro_351/L_LO(1669,703)
   net361: u_data.g_bank\[1\].u_data.macro/A_BIST_DIN[50](1125,230) u_data.g_bank\[1\].u_data.macro_362/L_LO(1774,876)
   net282: u_data.g_bank\[1\].u_data.macro/A_BIST_BM[38](1125,230) u_data.g_bank\[1\].u_data.macro_283/L_LO(870,967)

The netlist has 4,926 tie cells on the base revision (5,098 on the final), 1,352 of them on
the SRAMs' test pins and the rest on the reset pins of flops without a reset. Each drives one
pin and has no other pull, so the placer leaves it wherever density allows, and a tie of a
bank's test pin then reaches the pin from the decoder strip or the other channel straight
across a bank row. Weighted by overflow, tie nets made 38,916 of the overflow's net entries
in that trial, against 13,510 for all other signal nets.

The other nets over the rows joined cells in the middle of one channel to cells in the other
channel or in the strip, for example the bank decoders and the multiplexers that undo the
bank order. The global router does not find a detour through the spine for a net whose
bounding box lies wholly over the B column.

Fix
---

``flow/ties.tcl`` runs before detailed placement and moves every tie cell beside the pin that
it drives: just outside the macro's pin edge for an SRAM pin, next to the flop for a reset
pin. Legalization then moved no cell more than 58 um. Soft blockages in ``macros.tcl`` keep
logic out of the middle of each bank channel, leaving three rows beside each pin edge for the
capture flops, write buffers and ties, and the spine is opened, so that the bank decoders sit
between the channels and the strip.

.. list-table:: Global-route overflow and placed setup at slow_1p08V_125C (ns)
   :header-rows: 1

   * - Placement
     - Overflow, base
     - Bank rows, base
     - Notch, base
     - Overflow, final
     - WNS base, placed (repaired)
     - WNS final, placed (repaired)
   * - 8332288: spine blocked, channels open
     - 7,686
     - 6,892
     - 155
     - 4,670
     - -0.980 (-0.057)
     - -2.744 (-1.016)
   * - spine and channel middles blocked
     - 34,863
     - 11,214
     - 18,919
     - 35,273
     - -3.739 (-2.289)
     - -4.227 (-2.864)
   * - channel middles blocked, spine open
     - 13,777
     - 9,607
     - 2,008
     - 20,973
     - -1.011 (-0.288)
     - -1.276 (-0.362)
   * - the same with ties beside their loads (b879b3f)
     - 1
     - 0
     - 0
     - 474
     - -1.010 (-0.257)
     - -1.263 (-0.288)

With the spine blocked as well, the decoders moved west of the C column and the response
logic ran through the notch, so that trial was dropped at once. The tie move took the base
revision's overflow from 13,777 to 10 on the same placement, before the flow was rerun with
it. On b879b3f the final revision keeps 474, of which 255 lie over the bank rows (a few nets
across rows 1 and 2 of the B column) and 119 over the lower tag macro.

After repair the only failing endpoint of the base revision is ``u_tags.fix_pending``
(-0.257 ns), fed from an update port's head through the arbiter, and of the final revision
``u_entries.victim_owner[1]`` (-0.288 ns). The snoop cycle-6 decode and the scrub
write-back, which failed by up to 1.02 ns on 8332288, now meet with the decoders in the
spine. A registered scrub write-back (a stage of flops between the decoders and the
combining buffer) was written and passed the bench and the pipeline model, but was not taken
into the RTL, because these paths met without it and two of its drop checks cannot change the
outcome at a buffer depth of 8.

A trial of the CU-GR global router (``global_route -use_cugr``) on the third placement
reported 33,295 wire overflow in 9 s and was not pursued. Detailed routing follows in the
flow's own run.
