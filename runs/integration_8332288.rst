Placement of the restructured RTL
=================================

``make place``, ``make place-timing``, ``make global-route`` and ``make check-floorplan`` ran
on commit 8332288 for both revisions, four threads each. The commit holds the RTL
restructuring of the record Placed timing after the RTL restructuring (commit 205d964), the
router adjustments of the record Global-route congestion of the placed block, and two RTL
fixes of the final revision's clean request. The base netlist is the same as at 205d964,
and its figures repeat exactly.

.. list-table::
   :header-rows: 1

   * - Revision
     - Placed WNS / TNS (ns)
     - Repaired WNS / TNS (ns)
     - Overflow
     - Utilization over the L
   * - base
     - -0.980 / -199.9
     - -0.057 / -0.1
     - 7,686
     - 50.2%
   * - final
     - -2.744 / -605.2
     - -1.016 / -98.7
     - 4,670
     - 53.1%

The repair pass printed (final)::

    Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0*  |       0 |       0 |        0 | ... |   -2.744 |     -244.5 |     -605.2 |   1191
    final  |      48 |     608 |      261 | ... |   -1.016 |      -51.5 |      -98.7 |    203

The base revision stays within 5% of the period after repair. The final revision does not.
At 205d964 the same flow placed it at -1.69 ns and repaired it to +0.003 ns. Here the worst
placed path runs from the check-word capture flops of bank 2 through the scrubber's SEC-DED
decode into a combining-buffer slot (-2.74 ns), and after repair the remaining paths are
snoop cycle 6, from the same capture flops through the decode, correction and merge to
``snp_rsp_data`` and ``snp_rsp_poison`` (-1.02 ns). Both start at flops pinned beside the
bank pins in a channel and end in flops placed near the notch's south edge or west of the bank
rows, so most of the delay is wire, and it moves with the placement of the decoders. The
change of the clean request's age read in this commit does not touch these paths. Cycle 6
cannot take the spare eighth cycle at the full snoop rate (Snoop path in the specification),
so a fix must shorten the wire: the decode placed beside the capture flops with only the
corrected data crossing to the strip, or the scrub write-back registered before it enters the
buffer. Neither was run.

Global routing overflows on both revisions, most of it over the bank rows (base 6,892, final
4,288), where no vertical track exists. Against the base placement of 5cb757e, which gave
2,768 with the same adjustments, the base overflow rose with the new placement. The hold
figure, the tree and the routed timing were not measured in these runs.
