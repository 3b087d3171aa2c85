Runs
====

Synthesis
---------

Each row is one synthesis of the whole design with ``make synth``, counted
with ``make counts``. Cells and area include the eleven macros, and the
slack is the estimate of synthesis, before placement and the clock tree.

=========  ===  ======  =====  ========  =====  ====  =========
RTL        K    cells   flops  area um2  gated  SLVT  WNS ps
=========  ===  ======  =====  ========  =====  ====  =========
6612d6d    4    39,797  5,753  12,590    89.99  0.0   -24
6612d6d    3    38,787  5,515  12,426    89.56  0.0   -21
6612d6d    5    39,432  5,921  12,596    90.27  0.0   -21
6612d6d    6    40,438  6,145  12,734    90.63  0.0   -22
1297763    6    40,438  6,145  12,734    90.63  0.0   -22
ea01dd7    6    39,491  6,145  12,820    90.63  0.0   -27
bbb21f1    6    39,148  6,144  12,787    90.62  0.0   -99 [4]_
ea01dd7    6    40,820  6,145  12,775    90.63  0.0   -27 [g]_
bbb21f1    6    41,043  6,144  12,939    90.62  0.0   -- [h]_
2557057    6    39,393  6,145  12,666    90.63  0.0   -29 [i]_
2557057    6    40,934  6,145  12,793    90.63  0.0   -28 [g]_
=========  ===  ======  =====  ========  =====  ====  =========

.. [4] The netlist of 7887b47 (RTL of ea01dd7), synthesized in the same
   session, gives -77 ps. The worst path of bbb21f1 is a product of the
   pass-1 derotator, which this change does not touch, and the layout
   closes it (``power_partial``).

.. [g] The speed grade ``pnt_1200`` at 833 ps (``make synth-1200``, commit
   dbbb84a), in the run record *Speed grade pnt_1200*.

.. [h] The same grade on the RTL of release 1.0.1 (``make synth counts
   GRADE=pnt_1200``, commit 7b6735c). The estimate's slack was not read.

.. [i] The RTL of version 4 (release 3.0), synthesized in the release run of
   043d95c, at 909 ps and then at 833 ps. The worst path of the estimate
   runs from the pass-1 output register to the port ``eq1_valid`` (``eq2_valid``
   at 833 ps), which the estimate charges with the whole clock tree.

Commit ea01dd7 holds the two RTL changes after the freeze, the inverted
second transmit stage (825cf98) and the sequencer's wait for a pilot angle.
The inverters that the transmit stages needed are gone (8,017 inverters
against 8,863), and the worst path of the estimate is now the transmit
output, which the estimate charges with the whole clock tree.

First synthesis
~~~~~~~~~~~~~~~

The first full synthesis took 17 s and the equivalence check of its netlist
against the RTL passed in 39 s. Of the cells, 5,753 are flops, 751 clock gates
(22 from the RTL, 729 inferred from register enables) and 11 macros. LVT is
48.7% of the standard cells and RVT 51.3%.

The gated share misses the specification's 90% by one flop: 5,177 of 5,753
flops are behind gates. The 576 ungated flops are the ones that the plan
allows, but the plan assumed at least 5,900 flops in all::

    ungated flops by group
      transmit pipeline    512
      synchronizers         48
      wake logic             7
      gate enables           9
      other                  0
    FAIL: 89.99% of flops behind clock gates, under the specification's 90%

The rows for K = 3, 5 and 6 are trial builds of the same RTL with only ``K``
changed in the package. K = 5 is smaller than K = 4, because its basis values
are 12 bits wide against 16, and both K = 5 and K = 6 clear the 90% by their
added accumulators and products.

With K set to 6 in the RTL (commit 1297763), every count passes and the
netlist is proved equal to the RTL in 38 s. Its worst path between registers
is a product of the projection, from ``u_projection.basis_odd[1]`` to
``u_projection.prod_odd[4]`` (-18 ps by the estimate).

At K = 4, the worst path of the estimate runs from
``u_derot1.u_derotator.out_valid`` to the port ``eq1_valid`` (-24 ps).
Synthesis charges the whole clock tree to port paths, so this path is not
expected to fail after the tree. The worst path between registers is a CORDIC
stage of the pilot estimator, from
``u_pilot.u_cordic.y[3]`` to ``u_pilot.u_cordic.x[4]`` (-17 ps).

Layout
------

Each row is one layout with ``make -f flow/flow.mk handoff``. Slack is the
worst at the slow corner for setup and at the fast one for hold, from
sign-off's extraction where a sign-off ran, else from the flow's own report.
Cells count the placed standard cells and macros without fill and taps, and
the area is that of the standard cells. DRC counts the router's markers.

=========  ==================  ===========  =====  ========  ========  =====  ======  ==========  ===================
netlist    stage reached       WNS ps       TNS    hold ps   overflow  DRC    cells   area um2    record
=========  ==================  ===========  =====  ========  ========  =====  ======  ==========  ===================
1297763    placement           +24.5 [1]_   0      --        --        --     [2]_    6,485       placement_first
1297763    sign-off, 1 fail    +16.5        0      +2.5      0         0      49,615  6,742       layout_first
1297763    sign-off            +21.9        0      +6.0      0         0      50,511  6,820       layout_first
1297763    sign-off, 1 fail    +25.5        0      +5.0      0         0      50,513  7,027       layout_first
1297763    sign-off            +25.5        0      +5.1      0         0      50,518  7,028       layout_first
e5c74e9    sign-off, 1 fail    +19.4        0      +7.8      0         0      51,070  7,037       signoff_first
ea01dd7    three groups [3]_   +21.8        0      +1.2      0         0      --      --          power_idle
ea01dd7    three groups [3]_   +19.8        0      +2.3      0         0      --      --          power_idle
ea01dd7    two groups [3]_     +22.8        0      +10.4     0         0      --      --          power_idle
ea01dd7    sign-off, open      +22.8        0      +10.4     0         0      48,116  6,805       signoff_release
bbb21f1    two groups [5]_     +22.5        0      +8.8      1         0      47,231  6,750       power_partial
bbb21f1    sign-off, open      +22.5        0      +8.8      1         0      47,231  6,750       power_partial
ea01dd7    slack [6]_          +22.7        0      +7.3      --        --     --      --          power_idle
ea01dd7    slack [6]_          +22.9        0      +10.8     --        --     --      --          power_idle
bbb21f1    sign-off, open      +23.2        0      +10.6     1         0      47,230  6,752       signoff_release
pnt_1200   placement           -94.5 [1]_   -5110  --        --        --     --      6,496       grade_1200
pnt_1200   three groups [7]_   +17.2        0      +8.3      --        --     49,159  6,903       grade_1200
pnt_1200   three groups [7]_   +20.3        0      +7.8      1 [8]_    0      49,291  6,915       grade_1200
pnt_1200   sign-off, 1 fail    +19.4        0      +10.5     1         0      49,547  6,929       grade_1200
pnt_1200   sign-off, open      +19.4        0      +10.5     1         0      49,547  6,929       signoff_release
5bc8f1d    tree, stopped [9]_  --           --     --        --        --     --      --          spares
5bc8f1d    sign-off [10]_      +28.9        0      +11.2     --        0      49,521  6,969       spares
5bc8f1d    sign-off, open      +28.9        0      +11.2     --        0      49,521  6,969       signoff_release
pnt_1200   sign-off [10]_      +22.1        0      +9.4      --        0      52,045  7,181       spares
pnt_1200   sign-off, open      +22.1        0      +9.4      --        0      52,045  7,181       signoff_release
pnt_eco2   sign-off, open      +28.9        0      +11.1     --        0      49,521  6,969       eco2 [11]_
1200_eco2  sign-off, open      +20.3        0      +9.1      --        0      52,045  7,181       eco2 [11]_
2557057    three groups, fail  +27.3        0      +10.2     --        0      --      --          release3 [12]_
0931c0b    three groups [12]_  +22.7        0      +8.3      --        0      --      --          release3
pnt_1200   three groups [12]_  +17.5        0      +8.6      --        0      --      --          release3
33f7b9c    sign-off, 1 fail    +22.7        0      +8.3      --        0      49,666  6,952       signoff_release [13]_
pnt_1200   sign-off, open      +17.5        0      +8.6      --        0      52,938  7,275       signoff_release [13]_
043d95c    sign-off, open      +22.8        0      +9.2      --        0      49,927  6,994       signoff_release
pnt_1200   sign-off, open      +20.5        0      +10.5     --        0      52,194  7,211       signoff_release
=========  ==================  ===========  =====  ========  ========  =====  ======  ==========  ===================

.. [1] Ideal clocks and estimated wires.
.. [2] 48,660 placed instances, taps and ties included.
.. [3] ``signoff run --only`` on the flow of commits e353c11 (slack, electrical
   and clocks), 836e6bc (the same) and bc3d809 (slack and electrical). The
   hold figure is the worst of both modes; the first two runs fell short in
   the APB clock's input paths and the APB chain's shift links, which the
   flow of bc3d809 repairs with margin.
.. [5] ``signoff run --only slack,electrical`` on the flow of commit bbb21f1;
   overflow from the global router's last pass, DRC from the router's report.
.. [6] ``signoff run --only slack`` on two trials of the transmit ports' hold
   (``runs/power_idle.rst``): the first held only the ``tx_in`` nets from the
   global-route repair, the second is the flow of commit 4e9fef3.
.. [7] ``signoff run signoff/pnt_1200.toml --only slack,electrical,clocks`` on
   the 833 ps grade, without an SLVT margin (flow of commit 2bddd41) and with
   the grade's 10 ps margin (commit de77313). The placement row is the plan's,
   at commit f80e894.
.. [8] One gcell edge over its adjusted capacity by one track, with free
   tracks, after the repair's incremental global route.
.. [9] Release 2.0 with the first spare set: the transmit clock branch found
   no tap within its limit after the tree came out two levels deeper
   (``runs/spares.rst``). The rows below it carry the set of the review, the
   rail-end feeds and the version ties; the netlist is that of 5bc8f1d for
   both grades.
.. [10] Whole ``signoff run --record`` on the layout that the flow of commit
   46bf30c builds, the same as in the release run at 046ee16. Every group
   passed but ``mutants``; the figures were recorded at 9a33387.

.. [11] The change ``eco2`` in metal on the release 2.0 layout of each grade,
   ``make signoff-grade ECO=eco2`` at 09e6a0c and deed103. Cells and area are
   the release's, since no cell is added or moved.

.. [12] Release 3.0's respin, ``signoff run --only slack,electrical,clocks``:
   the first layout of ``pnt`` failed ``electrical`` on the port buffer of
   ``rst_n``; the flow of 0931c0b mends it, and its ``pnt_1200`` row stands
   for both commits, whose layouts of that grade are the same.

.. [13] Release 3.0's first ``make signoff`` (33f7b9c): ``pnt`` failed the
   project's drop goal, not a sign-off group. The rows of 043d95c are the
   release run, after the feeds of the SRAM clocks were spread.
