Scan input hold in the functional mode
======================================

The final layout carried 5,287 hold repair cells, and about 1,500 of them sat
on the scan links of the APB chain. This record explains why, and gives the
exception for the functional constraints that removes them. It was measured
by a full layout run from the floorplan (``build/im6/flow_si_pclk2``, flow
scripts of commit 7283e55), on the netlist of the final layout, with a copy
of the functional constraints that holds the lines below.
``constraints/pnt_func.sdc`` holds them since commit e353c11.

Cause
-----

Every scan flop of the kit (``SDFHx1`` to ``SDFHx4``, and ``SDFLx1`` to
``SDFLx4`` alike) has three hold arcs and three setup arcs from ``CLK`` to
``SI``. Two are conditioned on scan enable (``when`` of ``D * SE`` and
``!D * SE``, with their ``sdf_cond``), and the third has no condition. The
functional constraints hold ``scan_en`` at 0 by case analysis, which removes
the two conditioned arcs but not the third, so the timer still checks hold at
every ``SI`` pin. On ``pclk`` that check carries the specification's 300 ps
of hold uncertainty, although the flop's next state with ``SE`` at 0 does not
depend on ``SI``. One link of the APB chain at the fast corner::

    u_apb.prdata_q[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        133.63
    hold14937/Y (HB4xp67_ASAP7_75t_R)  ... hold14943/Y           404.36
    hold16592/Y (BUFx2_ASAP7_75t_R)                              430.28
    u_apb.basis_addr_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)      430.35
                 300.00  409.92   clock uncertainty
                          34.79   slack (MET)

Counted by walking back from each ``SI`` pin through the buffers and delay
cells that drive nothing else, the final layout had 1,512 such cells on 200
of the 203 links of the ``pclk`` chain, and 336 on 299 of the 5,934 links of
the seven ``clk`` chains. In the shift constraints the same ``pclk`` links
had at least 309 ps of hold slack at the fast corner.

Exception
---------

The layout is repaired against the functional constraints alone. On ``clk``
the functional and shift checks at ``SI`` are the same check, since both
modes give 8 ps of hold uncertainty and the same clock tree, so the functional
check is what repairs the ``clk`` chains for shift. Only the APB chain is
excepted, and only from its registers. The link from ``scan_in[7]`` keeps its
check, because the shift budget of that port also needs delay, and nothing
else would add it. The lines in ``constraints/pnt_func.sdc``, after the scan
ports::

    # Scan links of the APB chain
    # Scan enable is held low here, so no scan flop loads its SI pin, yet the kit's scan
    # flops keep an SI hold check that no condition on SE removes. The APB clock's 300 ps
    # hold uncertainty would then pad every link of the pclk chain with delay cells. The
    # shift constraints time these links with their own uncertainty. The link from
    # scan_in[7] stays timed here, since the layout is repaired in this mode only.
    set_false_path -hold -from [all_registers -clock pclk] -to [get_pins -hierarchical */SI]

The path is false inside one clock for these reasons, which stand as its
proof:

* The Liberty state function of every scan flop is
  ``next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"`` for the inverted
  state, which is ``!D`` when ``SE`` is 0. No value or edge at ``SI`` reaches
  the state while scan enable is low.
* Under the functional case analysis the timer finds ``SE`` at logic 0 on
  all 6,137 scan flops and all 800 clock gates of the new layout, so every
  scan enable pin follows ``scan_en``.
* ``scan_en`` is 0 in the functional mode by definition. It is held by the
  same ``set_case_analysis`` that the mode already relies on, the
  testbench ties it to 0, and sign-off holds it at 0 as an inserted enable.
  The testbench checks on every clock edge of every run that ``scan_en`` and
  ``scan_mode`` are low (commit 3b81f23), and that check fails the ``regs``
  run when ``scan_en`` starts high.

Before the scan flops are swapped in (synthesis and the floorplan), the line
matches no pin and the timer warns that it does nothing. The flow reads the
constraints again after the clock tree, where the hold repair runs, so the
exception is in force there and in the final report.

Trials
------

Three forms of the exception were run through the whole flow. Each was timed
afterwards with ``constraints/pnt_shift.sdc`` on its own layout.

==========================================  ==========  ==========  ===========
exception                                   hold cells  shift hold  result
                                            in repair   fast, ps
==========================================  ==========  ==========  ===========
none (final layout)                         4,212       +7.82       passes
every ``SI`` pin                            2,648       -36.19      fails
every ``SI`` pin, from ``pclk``             2,509       -18.26      fails
``SI`` pins, from ``pclk`` registers        2,517       +7.73       passes
==========================================  ==========  ==========  ===========

With every ``SI`` pin excepted, the ``clk`` chains lost their repair. The
shift check then failed at 56 links (-324 ps in all), worst at
``u_buffers.write_data_q[34]/SI`` from ``scan_in[3]`` (-36 ps fast, -68 ps
slow), and the shift bound of 909 ps from ``rst_n`` to
``u_reset_ctrl.core_pclk_retime_q[0]`` missed by 1 ps. With the clock as the
start point, the link from ``scan_in[7]`` to ``u_log.rd_gray_q[6]/SI`` lost
its delay and failed shift hold by 18 ps. The last form is the one taken.

Results
-------

The control run, with the unchanged constraints, rebuilt the final layout to
the same cell counts and slacks, so the changes below come from the exception
alone.

=============================================  ============  ============
figure                                         before        after
=============================================  ============  ============
hold endpoints missed after the clock tree     1,045         840
hold cells added by the repair                 4,212         2,517
hold repair cells in the final layout          5,287         3,659
delay cells (``HB2xp67`` to ``HB4xp67``)       3,923         2,347
cells on ``SI`` links, ``pclk`` chain          1,512         10
cells on ``SI`` links, ``clk`` chains          336           352
cells on ``D`` pins of ``pclk`` registers      513           464
placed instances without fill                  55,345        53,665
cell area without fill, macros included        14,417 um2    14,259 um2
setup WNS, slow corner                         +13.81 ps     +25.20 ps
hold WNS, fast corner                          +7.82 ps      +9.12 ps
shift hold at ``SI``, fast, ``clk``/``pclk``   +7.82/+309.8  +9.12/+7.73
shift hold at ``SI``, slow, ``clk``/``pclk``   +22.9/+640.5  +21.1/+27.6
=============================================  ============  ============

WNS figures are from the flow's final report. The shift figures come from
the same layout with ``constraints/pnt_shift.sdc`` and the flow's extraction.
The ten cells left on the ``pclk`` chain are the delay of the ``scan_in[7]``
link. Setup moved with the new placement and is not a result of the
exception.

Sign-off was run on the new layout with the slack, exceptions, sdc and
constrained groups, from a copy of ``signoff/pnt.toml`` whose files and
functional mode point at the new DEF, GDS and constraints. All four passed::

    PASS  slack        42 of 42 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 888 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
              paths, or false paths inside one clock, at .../pnt_func_pclk2.sdc:89
    figures: period_ns=0.909 setup_slack_ns=0.03686 hold_slack_ns=0.006916 timed_endpoints=28500
      exceptions=17 excepted_endpoints=1082 max_delays_ns=0.909

The note names the new line, and the reasons above are its proof. Against the
sign-off run of the final layout:

======================  ==========  ==========
sign-off slack, ps      before      after
======================  ==========  ==========
setup, func, SS         +19.4       +36.9
hold, func, FF          +7.8        +8.9
setup, shift, SS        +19.4       +41.3
hold, shift, FF         +7.8        +6.9
excepted endpoints      880         1,082
======================  ==========  ==========

The worst shift hold is now a ``pclk`` link,
``u_apb.prdata_q[25]`` to ``u_apb.prdata_q[31]/SI``.

What was not run
----------------

The scan shift simulation, equivalence and the electrical, clock and layout
groups of sign-off were not run on the new layout. The shift hold of the
``pclk`` links now rests on the clock tree alone, with 7.7 ps to spare at the
fast corner, and only sign-off's shift check guards it, since the flow does
not time the shift mode. Synthesis was not run with the new line. It sees no
scan flop, so the line can only be a warning there.
