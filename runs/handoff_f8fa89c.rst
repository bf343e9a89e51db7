Hand-off views at f8fa89c
=========================

The hand-off of both revisions was written from the routed databases and GDS of the second
routed pass at f8fa89c, with the scripts of commit 7dfbe7e, three threads, and ``FLOW_WORK``
set to the work folder of that pass::

   make views FLOW_CORES=3

The run took 13 minutes for both revisions on a machine busy with other runs. It wrote the views under
``build/handoff/`` and copied the abstract, pin order, Liberty and SDC into ``views/``. Sign-off
then compared them with the views just built::

   signoff run signoff/mirror_buffer.toml -D variant=base --only rebuilt --out build/signoff/rebuilt-base
   signoff run signoff/mirror_buffer.toml -D variant=final --only rebuilt --out build/signoff/rebuilt-final

Both ended ``PASS  rebuilt  7 of 7 items passed``. A second build at commit 5fa7158, whose
scripts equal those of 7dfbe7e (``make handoff VARIANT=base``, then ``final``), wrote views
that are byte for byte equal to the committed ones, and both rebuilt runs passed again.

Cause and fix
-------------

The earlier hand-off script (commit 7934928) wrote its Liberty models from ``func.sdc`` with
its ``set_driving_cell``, so every input arc included an sg13g2_buf_4 that the chip's own
tools would time again. It listed ``VDD`` and ``VSS`` as plain inputs, covered the pins with
the obstructions of their own layers, and wrote the SDC with ``-reference_pin`` on an inner
register for every port delay, which a chip-level tool reading the abstract cannot resolve.

The scripts now drop ``set_driving_cell`` before the constraints are read, turn the supply
pins into ``pg_pin`` entries, obstruct the L on Metal1 to Metal5 and TopMetal1 with every pin
kept clear by its layer's minimum spacing, and fold the clock arrival at the reference register
into each port delay. The late arrival at slow_1p08V_125C goes into ``-max`` and the early
arrival at fast_1p32V_m40C into ``-min``. Each mode is then timed again with its SDC view at
both corners::

   handoff: func at slow_1p08V_125C, 817 port slacks (max) equal those of func.sdc
   handoff: func at fast_1p32V_m40C, 817 port slacks (min) equal those of func.sdc
   handoff: shift at slow_1p08V_125C, 817 port slacks (max) equal those of shift.sdc
   handoff: shift at fast_1p32V_m40C, 817 port slacks (min) equal those of shift.sdc

The same lines were printed for the final revision.

.. list-table:: Base revision, before and after
   :header-rows: 1

   * - Item
     - Script of 7934928
     - Script of 7dfbe7e
   * - ``upd0_req_alloc`` setup and hold to ``clk`` at slow_1p08V_125C
     - 0.366 and 1.387 ns, with the buffer's delay and slew
     - 0.720 and 1.033 ns, from an ideal edge at the pin
   * - Liberty pins
     - 819, supplies as inputs
     - 817 signal pins, ``VDD`` and ``VSS`` as supply pins
   * - Obstructions on the pin layers
     - the whole L, pins included
     - the L less each pin and its spacing (519 boxes on Metal3, 608 on Metal4)
   * - TopMetal1
     - free between the straps
     - obstructed between the straps (154 boxes)
   * - ``func`` SDC
     - 2,466 lines, delays from inner reference pins
     - 52 lines, delays from the clock pins, buses as ``NAME[*]``

Checks of the run
-----------------

- GDS: the merged layout spans 1920 x 1920 um, and all 58 (base) and 55 (final) cells that
  the database places have drawn layout.
- Liberty: 817 signal pins at each corner of both revisions.
- LEF: read back into OpenROAD with the platform's technology LEF as one block of 819 pins
  and 1,289 obstruction boxes (base).
- Base and final abstracts and pin order files differ only in their title lines.

Each check of the scripts was run once on a bad input and failed as intended:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``-max`` budget of the update inputs raised by 50 ps in a copy of the SDC view
     - ``FAIL 432 of 817 ports time differently``
   * - ``func.sdc`` with ``-clock clk`` in place of ``at_mean_arrival``
     - ``FAIL set_input_delay on scan_in[0] counts from no reference pin``
   * - ``func.sdc`` with a false path through an inner pin whose name holds ``$``
     - ``FAIL ... holds a $ sign, a variable or a generated instance name``
   * - a copy of the base database with a second shape of ``snp_req_valid`` in the notch
     - ``FAIL pin snp_req_valid reaches into the notch``
   * - a cell list with one cell that the GDS lacks
     - ``FAIL 1 cells have no layout: sg13g2_and2_8``
   * - ``FLOW_SCAN_FREE=1`` in the environment
     - ``FAIL FLOW_SCAN_FREE is set, which frees scan_mode and scan_en in func``

Not checked: the Liberty pin count and supply-pin rewrite, the abstract's single OBS section
and its TopMetal2 test, the unique reference register of each clock and a missing arrival
file were not run on a bad input. No chip-level router has routed to the abstract, and no
tool other than OpenROAD has read the Liberty models. The three SPEF files hold the same
nominal extraction, because the platform's extraction rules hold a single model.
