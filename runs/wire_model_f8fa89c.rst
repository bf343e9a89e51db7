Wire model at f8fa89c
=====================

The base revision of the second routed pass at f8fa89c (runs record Second routed pass at
f8fa89c) was timed at three stages of its saved databases, with no new placement or routing.
Each stage is an OpenROAD session on two threads with the slow and fast Liberty of
``flow/config.mk`` and ``constraints/func.sdc`` read as after the tree (``clock_tree_built``
set, ``FLOW_SCAN_FREE=1``). Setup is taken at slow_1p08V_125C.

- Placed is ``4_cts.odb``, the tree and its repair, with ``estimate_parasitics -placement``.
- Global route is ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``. It holds the
  netlist after the repair at global route, which is also the routed netlist.
- Routed is ``6_final.odb`` with the flow's extraction ``6_final.spef`` (nominal RC).

The routed wires were measured from the same database and the SPEF, and a wire model was
fitted to them. Every figure below comes from one run at commit 294c438::

   runs/wire_model.sh

It reads the databases under ``build/flow/base`` and writes ``fit.txt`` and ``report.txt``
under ``build/wire_model``. It took about 5 minutes.

The routed session gives -2.064 ns with 1,323 failing endpoints. Sign-off, which extracts the
slow corner with maximum RC, gave -2.706 ns and 1,902 endpoints on the same layout. The
placed session gives -0.130 ns where the tree stage's log shows -0.034 ns, because that
figure was printed before the stage added 111 hold buffers.

Correlation
-----------

The error of a stage is its slack minus the routed slack of the same endpoint, so a positive
error is optimistic. It is given for the 20 worst routed endpoints and for the 1,322 endpoints
whose routed slack is below zero. "Same netlist" estimates the routed database itself at
placement, which removes the 267 buffers, 481 resized cells and 127 hold buffers of the repair
at global route from the comparison.

.. list-table:: Setup by stage and wire model (ns)
   :header-rows: 1

   * - Stage
     - Wire model
     - WNS
     - TNS
     - Failing endpoints
     - 20 paths, mean and rms error
     - 1,322 endpoints, mean and rms error
   * - Placed
     - platform
     - -0.130
     - -2.6
     - 69
     - +1.87, 1.88
     - +0.97, 1.04
   * - Placed
     - fitted
     - -1.001
     - -368.1
     - 1,469
     - +1.30, 1.31
     - +0.40, 0.53
   * - Placed, same netlist
     - platform
     - -0.130
     - -2.6
     - 69
     - +2.09, 2.10
     - +1.08, 1.15
   * - Placed, same netlist
     - fitted
     - -1.029
     - -263.7
     - 1,186
     - +1.48, 1.50
     - +0.52, 0.66
   * - Global route
     - platform
     - -1.020
     - -181.0
     - 852
     - +0.96, 0.96
     - +0.51, 0.58
   * - Global route
     - fitted
     - -2.378
     - -1217.0
     - 2,055
     - -0.28, 0.28
     - -0.23, 0.29
   * - Routed
     - extracted
     - -2.064
     - -712.5
     - 1,323
     - -
     - -

Each of the 20 worst routed endpoints is listed below with its slack at each stage and the
longest net of its routed path. HPWL is the half perimeter of the net's pins, the routed
length is the sum of its wires on Metal2 to Metal5 (um), and the detour is their ratio. The
fitted rows and columns belong to the change described under Change.

===============================================  ======  ==============  ============  ====================  ======  ============  ====  =============  ======
Endpoint                                         Placed  Placed, fitted  Global route  Global route, fitted  Routed  Longest net   HPWL  Routed length  Detour
===============================================  ======  ==============  ============  ====================  ======  ============  ====  =============  ======
``u_snoop.entry_way[1]$_DFFE_PP_/D``             +0.557  -0.035          -0.654        -2.378                -2.064  ``net32181``  621   1414           2.28
``u_snoop.hold_index[1]$_DFFE_PP_/D``            +0.077  -0.476          -0.840        -2.377                -2.055  ``net32181``  621   1414           2.28
``g_port[2].u_port.rsp_index[7]$_DFFE_PN0P_/D``  +0.059  -0.519          -0.832        -2.042                -1.802  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[2]$_DFFE_PN0P_/D``  +0.068  -0.507          -0.836        -2.043                -1.794  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[1]$_DFFE_PN0P_/D``  +0.068  -0.519          -0.843        -2.053                -1.787  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[5]$_DFFE_PN0P_/D``  +0.071  -0.503          -0.818        -2.025                -1.786  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[3]$_DFFE_PN0P_/D``  +0.071  -0.503          -0.838        -2.045                -1.784  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[4]$_DFFE_PN0P_/D``  +0.072  -0.502          -0.830        -2.037                -1.782  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[6]$_DFFE_PN0P_/D``  +0.075  -0.498          -0.846        -2.048                -1.781  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_valid$_DFF_PN0_/D``       +0.093  -0.480          -0.792        -1.999                -1.761  ``_23229_``   143   1009           7.04
``g_port[2].u_port.rsp_index[0]$_DFFE_PN0P_/D``  +0.202  -0.373          -0.805        -2.015                -1.761  ``_23229_``   143   1009           7.04
``u_snoop.hold_index[3]$_DFFE_PP_/D``            +0.005  -0.554          -0.879        -2.037                -1.733  ``_23229_``   143   1009           7.04
``u_snoop.hold_index[4]$_DFFE_PP_/D``            +0.003  -0.553          -0.854        -2.019                -1.721  ``_23229_``   143   1009           7.04
``u_snoop.hold_index[6]$_DFFE_PP_/D``            +0.061  -0.494          -0.851        -2.018                -1.719  ``_23229_``   143   1009           7.04
``u_snoop.hold_index[7]$_DFFE_PP_/D``            +0.105  -0.446          -0.846        -2.004                -1.714  ``_23229_``   143   1009           7.04
``u_snoop.entry_class[1]$_DFFE_PP_/D``           +0.008  -0.547          -0.882        -2.032                -1.713  ``_23229_``   143   1009           7.04
``u_arbiter.stage_owned$_DFF_P_/D``              +0.007  -0.745          -0.876        -2.038                -1.713  ``_23229_``   143   1009           7.04
``u_snoop.hold_index[5]$_DFFE_PP_/D``            +0.020  -0.534          -0.842        -2.000                -1.700  ``_23229_``   143   1009           7.04
``g_port[1].u_port.rsp_index[0]$_DFFE_PN0P_/D``  +0.244  -0.297          -0.652        -1.997                -1.696  ``_23229_``   143   1009           7.04
``macros_busy$_DFF_PN0_/D``                      +0.028  -0.521          -0.843        -1.990                -1.688  ``_23229_``   143   1009           7.04
===============================================  ======  ==============  ============  ====================  ======  ============  ====  =============  ======

Nineteen of the twenty paths share the net ``_23229_``, so the next table lists the worst
endpoint behind each of the first twelve different longest nets among the 300 worst routed
endpoints.

=================================================  ======  ==============  ============  ====================  ======  =============================  ====  ====  =============  ======  ==============  =============
Endpoint                                           Placed  Placed, fitted  Global route  Global route, fitted  Routed  Longest net                    Pins  HPWL  Routed length  Detour  Metal4, Metal5  Macro spanned
=================================================  ======  ==============  ============  ====================  ======  =============================  ====  ====  =============  ======  ==============  =============
``u_snoop.entry_way[1]$_DFFE_PP_/D``               +0.557  -0.035          -0.654        -2.378                -2.064  ``net32181``                   3     621   1414           2.28    94%             no
``g_port[2].u_port.rsp_index[7]$_DFFE_PN0P_/D``    +0.059  -0.519          -0.832        -2.042                -1.802  ``_23229_``                    3     143   1009           7.04    100%            yes
``u_data.g_bank[3].u_check.macro/A_DIN[2]``        +0.248  -0.714          -0.724        -1.296                -1.618  ``net27294``                   7     331   1070           3.23    75%             no
``u_snoop.data_uncorrectable_words[3]$_DFF_P_/D``  +0.000  -0.732          -1.020        -1.366                -1.534  ``u_data.captured_data[232]``  4     335   1277           3.81    41%             yes
``u_snoop.snp_rsp_data[129]$_SDFF_PP0_/D``         +0.021  -0.658          -0.856        -1.221                -1.377  ``u_data.captured_data[202]``  5     262   890            3.39    9%              yes
``u_snoop.held_data[112]$_DFF_P_/D``               +0.085  -0.568          +0.066        -1.278                -1.375  ``_04852_``                    4     416   1321           3.18    98%             no
``u_snoop.sampled_releasing[3]$_DFFE_PP_/D``       +0.707  -0.171          +0.161        -1.490                -1.353  ``_24317_``                    9     716   1116           1.56    88%             no
``u_scrubber.scrub_index[6]$_DFFE_PN0P_/D``        +0.147  -0.716          +0.038        -1.285                -1.346  ``_16700_``                    6     813   2015           2.48    95%             no
``u_arbiter.insert_index[4]$_DFF_P_/D``            +0.310  -0.249          -0.424        -1.431                -1.179  ``_10792_``                    2     291   1473           5.06    99%             no
``u_scrubber.due$_DFF_PN0_/D``                     +0.556  -0.256          +0.468        -0.962                -1.147  ``net24894``                   3     893   2023           2.27    86%             no
``u_data.g_bank[1].u_check.macro/A_DIN[0]``        +0.524  -0.458          -0.441        -0.850                -1.146  ``net27247``                   7     468   714            1.52    72%             no
``u_arbiter.insert_index[6]$_DFF_P_/D``            +0.320  -0.236          -0.381        -1.381                -1.113  ``net23015``                   2     327   1487           4.55    94%             no
=================================================  ======  ==============  ============  ====================  ======  =============================  ====  ====  =============  ======  ==============  =============

The placed estimate was 1.0 ns optimistic on the failing endpoints and up to 2.6 ns on the
worst twenty, where it showed positive slack for every path. The global-route estimate halved
that error on the same netlist as the routed block. Every net in the second table is routed
1.5 to 7 times its pins' extent, and all but two of them mostly on Metal4 and Metal5.

Calibration
-----------

Each signal net's extracted capacitance (grounded and coupling) and summed resistance were
compared with its routed wire by layer, its cut count and its Steiner length, which is the
platform's placement estimate of the same net divided by the platform's capacitance per
micron.

.. list-table:: Extraction per micron of signal and clock nets (ohm, fF)
   :header-rows: 1

   * - Nets
     - Count
     - Routed over Steiner length
     - R per routed um
     - C per routed um
     - R per Steiner um
     - C per Steiner um
   * - Signal
     - 57,667
     - 1.136
     - 2.217
     - 0.1830
     - 2.519
     - 0.2078
   * - Clock
     - 871
     - 0.937
     - 3.041
     - 0.1741
     - 2.851
     - 0.1632

.. list-table:: Signal nets by Steiner length (ohm and fF per Steiner um)
   :header-rows: 1

   * - Steiner length (um)
     - Nets
     - Detour
     - Metal2, Metal3, Metal4, Metal5
     - Cuts per net
     - R
     - C
   * - under 20
     - 30,547
     - 1.008
     - 57, 42, 1, 0%
     - 3.4
     - 9.587
     - 0.1744
   * - 20 to 100
     - 15,248
     - 1.056
     - 39, 47, 12, 3%
     - 8.5
     - 3.833
     - 0.1817
   * - 100 to 300
     - 8,237
     - 1.154
     - 19, 37, 25, 19%
     - 15.5
     - 2.344
     - 0.2090
   * - 300 to 1000
     - 3,471
     - 1.164
     - 10, 23, 30, 37%
     - 21.3
     - 1.351
     - 0.2213
   * - over 1000
     - 164
     - 1.221
     - 4, 9, 52, 35%
     - 24.2
     - 0.946
     - 0.2211

A least-squares fit of each net's resistance to its wire length by layer and its cuts leaves
0.5% of the mean as residual. The extraction gives every routing layer the same resistance,
because Metal2 to Metal5 have one thickness, and 20 ohm to every cut. The capacitance fit over
the 11,872 nets longer than 100 um, with a term for each pin, leaves 17%.

.. list-table:: Platform model against the extraction (ohm and fF per um, ohm per cut)
   :header-rows: 1

   * - Value
     - Platform
     - Extracted
   * - R of Metal2, Metal3, Metal4, Metal5
     - 2.54, 1.54, 0.631, 0.684
     - 0.441, 0.441, 0.438, 0.439
   * - R of Via1 to Via4
     - 2.0
     - 20.0 to 20.1
   * - C of Metal2, Metal3, Metal4, Metal5
     - 0.169, 0.183, 0.166, 0.0857
     - 0.171, 0.189, 0.169, 0.190
   * - Placement R and C of signal nets, per Steiner um
     - 2.07, 0.173
     - 1.74, 0.216 for nets over 100 um, 2.52, 0.208 for all
   * - Placement R and C of clock nets, per Steiner um
     - 2.49, 0.145
     - 2.85, 0.163

The platform's signal capacitance is that of a routed micron with no detour, so it misses the
16 to 22% detour of the nets longer than 100 um. Its resistance is 1.5 to 2.2 times that of a
net longer than 300 um, whose cuts are spread over more length. For global routes its Metal5 capacitance is less than
half the extracted one, and its cuts a tenth, so long nets came out 22 to 24% light and short
nets with too little resistance.

Detours
-------

The detours of the nets longer than 100 um are settled by the global router. Their routed
length is 1.011 times the length of their global-route guides, against 1.151 times their
Steiner length. The next table divides them by the macros that their pins' box spans and by
the region of the box's centre.

.. list-table:: Signal nets over 100 um Steiner length
   :header-rows: 1

   * - Nets
     - Count
     - Routed over Steiner length
     - Metal4 and Metal5
     - C per Steiner um (fF)
     - Share of the added length
   * - Pins south and north of a macro
     - 680
     - 1.706
     - 60%
     - 0.327
     - 44%
   * - Pins west and east of a macro only
     - 284
     - 1.200
     - 65%
     - 0.237
     - 6%
   * - No macro, through an overflowing gcell
     - 43
     - 1.100
     - 75%
     - 0.216
     - 0%
   * - No macro, no overflow
     - 10,865
     - 1.096
     - 58%
     - 0.202
     - 50%
   * - West arm
     - 6,764
     - 1.187
     - 67%
     - 0.212
     - 60%
   * - North arm
     - 3,361
     - 1.061
     - 53%
     - 0.203
     - 9%
   * - Bank stack
     - 1,747
     - 1.217
     - 46%
     - 0.240
     - 31%

The macros block Metal1 to Metal4, and Metal4 is the highest vertical routing layer, so a net
whose pins lie south and north of a macro must run round the macro's end. These 680 nets
carry 44% of the added length. ``_23229_`` joins a driver at y = 1797 um to two loads at
y = 1657 um, all near x = 457 um, across the tag macro ``u_tags.g_macro[1]`` (x = 93 to
877 um), with the driver in the channel between the two tag macros. It is routed on Metal5 east to x = 889 um, down on Metal4 and back on Metal5, 1,009 um
for a pin box of 143 um.

The other half comes from long vertical nets in the west arm. There the routed horizontal wire
is 1.52 times the pins' width and the vertical wire 1.09 times their height, because these nets
step sideways to find free vertical tracks. The arms keep 35% of Metal2 for routing (the cut of
0.65 in ``flow/global_route.tcl``), and Metal4 is the only other vertical layer. ``net27543``
runs 1,258 um north at x = 478 um and is routed 2,578 um long, with Metal5 steps out to
x = 940 um. Overflow itself accounts for almost none of the added length.

Layer assignment is not the cause. Nets over 1,000 um are 87% on Metal4 and Metal5, and
since the extraction gives Metal2 to Metal5 the same resistance and capacitances within 13% of
each other, moving a long net up would only spare it a few cuts.

Change
------

``flow/wire_rc.tcl`` holds the fitted values, rounded to three digits, and ``flow/config.mk``
points ``LAYER_PARASITICS_FILE`` at it. ORFS's ``load_design`` sources that file in place of
the platform's ``setRC.tcl``, so floorplan, global placement, resizing, the repair after
placement, the tree, global route and its repair, detailed routing and the final report all
read it. This was checked without running a stage. The first command prints the variable as
ORFS sees it, and the second runs a file ``load_check.tcl`` of five lines through ORFS's own
loader::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs_check \
     VARIANT=base print-LAYER_PARASITICS_FILE

   CHECK_RESULTS=$PWD/build/flow/base/results/ihp-sg13g2/mirror_buffer/base \
     make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs_check \
     VARIANT=base NUM_CORES=2 run RUN_SCRIPT=$PWD/load_check.tcl

   source $::env(SCRIPTS_DIR)/load.tcl
   set ::env(RESULTS_DIR) $::env(CHECK_RESULTS)
   load_design 4_cts.odb 4_cts.sdc
   estimate_parasitics -placement
   report_worst_slack -max
   exit

The first printed the path of ``flow/wire_rc.tcl``. The second logged ``source`` of ``flow/wire_rc.tcl`` and a
worst slack of -1.00 ns, as in the fitted placed row above.

The signal values are those of the nets longer than 100 um, because long nets set the wire
delay of the failing paths, while the short nets' few tens of ohms of cuts are small beside any
driver. The fitted rows of the table Setup by stage and wire model show the effect.

The fitted model brings the placed error on the failing endpoints from 0.97 to 0.40 ns and
puts every one of the worst twenty below zero at placement, where the platform's model showed
them passing. What remains on those twenty, about 1.3 ns, comes mostly from the detour round the
tag macro, which no per-micron value can foresee. The routed stage that drives ``_23229_`` alone
takes 2.0 ns.

At global route the fitted model turns 0.51 ns of optimism into 0.23 ns of pessimism. Its nets
over 300 um now agree with the extraction within 3% of capacitance and resistance, but the
estimate gives the nets under 20 um about twice their extracted capacitance and, with the
fitted cuts, 1.5 times their resistance, as the next table shows. The excess capacitance is
the same with both models, so it lies in the estimate of nets within a gcell or two (7.2 um),
not in the layer values.

.. list-table:: Global-route estimate over extraction, signal nets
   :header-rows: 1

   * - Steiner length (um)
     - C, platform
     - R, platform
     - C, fitted
     - R, fitted
   * - under 20
     - 2.09
     - 0.65
     - 2.13
     - 1.52
   * - 20 to 100
     - 1.24
     - 0.77
     - 1.28
     - 1.24
   * - 100 to 300
     - 0.94
     - 0.85
     - 1.07
     - 1.14
   * - 300 to 1000
     - 0.76
     - 1.03
     - 0.97
     - 1.01
   * - over 1000
     - 0.78
     - 1.11
     - 0.99
     - 0.97

Not run and open
----------------

- No stage of the flow ran with the new model. On the saved databases, which were repaired
  against the platform's model, the fitted model leaves 1,469 failing endpoints after the tree
  and 2,055 at global route, against 69 and 852. The repairs of those stages will therefore
  insert and resize more cells and take longer. Their area and the routed slack that follows
  are not known, and neither is the effect on the CI placement and its floorplan check, which
  run with the new model from this commit on.
- Only setup at the slow corner was compared. Hold at the fast corner, the clock tree's skew
  with the new clock values, and the final revision were not measured.
- The fit is against the flow's nominal extraction. Sign-off extracts the slow corner with
  maximum RC and read 0.64 ns less slack on this layout, and no margin for that was added.
- ORFS's detailed-placement step sources the platform's ``setRC.tcl`` directly after loading
  the design. Its estimate feeds only the stage metrics, which ``SKIP_REPORT_METRICS`` turns
  off. ``flow/place_timing.tcl`` (``make place-timing``) and ``flow/port_skew.tcl``
  (``make port-skew``) also source the platform file by path and still report with its
  values.
- The detours are not fixed here. Keeping the drivers and loads of a net on one side of the
  tag macros, or giving the west arm back some Metal2, could shorten the worst of them.
