Placed timing at the slow corner on 5cb757e
===========================================

``make place`` and ``make place-timing`` on commit 5cb757e, both revisions, with four threads.
The timing is read at slow_1p08V_125C with ideal clocks, placement parasitics, scan flops and
clock gates in the netlist, 5% derates and 0.22 ns of setup uncertainty. The stage then runs
one setup repair pass, as the tree stage will, and reports again.

.. list-table::
   :header-rows: 1

   * - Revision
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Violating endpoints
     - Repaired WNS (ns)
     - Repaired TNS (ns)
   * - base
     - -1.712
     - -496.6
     - 802
     - -0.237
     - -1.2
   * - final
     - -3.093
     - -1253.3
     - 1620
     - -0.590
     - -170.3

The repair pass printed (final)::

    Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0*  |       0 |       0 |        0 | ... |   -3.093 |     -836.3 |    -1253.3 |   1620
    final  |       1 |     253 |       23 | ... |   -0.590 |     -100.9 |     -170.3 |    807

The worst family in both revisions starts at the arbiter's pipeline register
(``u_arbiter.insert_index``) and ends in the combining buffer (``data_q``, ``slot_valid``,
``slot_held``, ``older``, ``poison_q``): the entry's valid and owner state is selected by the
index, the store is accepted, and the buffer's merge compare and write select follow in the
same cycle, about 30 levels. In the final revision the pseudo-LRU and clean bookkeeping sit
on the same path. The base revision also has a path from the data SRAM capture flops through
the scrub correction into the buffer's weak insert. After repair, the remainder in the final
revision is snoop cycle 6 (bank order undone, syndrome, correction, merge, poison) at about
-0.59 ns, and the releasing flags at -0.50 ns.

The base revision is within 5% of the period after the repair pass, the final revision is
not. The RTL changes that follow split the acceptance path and snoop cycle 6.
