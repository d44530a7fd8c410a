First flat timing run
=====================

The whole block was timed flat for the first time with ``make flat-timing`` (``flow/flat.mk``, two
sessions side by side with one thread each). The inputs were a frozen copy of the final layout of top run 3
and of the routed partition of run 14, whose views that top was built with. The partition netlist stands in
all four places. Each copy reads the partition flow's own extraction under its instance path, and the top
reads the extraction of its last routed stage, on which fill adds no signal wire. The top's parasitics are
read first and each copy's wires join them at the partition pins, so every driver with a load is annotated.
Each session loads one corner, reads the top's constraints of its mode behind the built tree, and takes their
5% early and late derates, with 10% on all three SRAM models. The SRAMs have a typical view only, so every
figure here is an estimate.

::

  make -j2 flat-timing FLAT_TOP_NETLIST=.../tsb_top.v FLAT_TOP_SPEF=.../tsb_top.spef \
    FLAT_PART_NETLIST=.../tsb_part.v FLAT_PART_SPEF=.../tsb_part.spef

Each session took 10 to 13 minutes, and the four took 21 minutes two at a time.

Results
-------

Setup is judged at the slow corner, hold at both. The top misses setup in functional mode, and every
other check passes.

==========  =========  =========  =======  ========  =============
session     setup WNS  setup TNS  failing  hold WNS  unconstrained
==========  =========  =========  =======  ========  =============
func, SS    -27.9      -500.2     47       +25.8     16
func, FF    (+262.9)   0          0        +4.9      16
shift, SS   +1704.0    0          0        +25.8     0
shift, FF   (+1823.7)  0          0        +4.9      0
==========  =========  =========  =======  ========  =============

Figures are in ps. Setup at FF stands in brackets, since it is not judged.

Worst slack (ps) at the endpoints of each level. The partitions' row gives the worst of the four places,
which differ in shift setup only.

=========  ===========  =========  =========  ============  ==========
level      setup func   hold func  hold func  setup shift   hold shift
           SS           SS         FF         SS            FF
=========  ===========  =========  =========  ============  ==========
u_part0-3  +56.9        +28.4      +6.9       +4463.6       +6.9
top        -27.9        +25.8      +4.9       +1704.0       +4.9
=========  ===========  =========  =========  ============  ==========

The partition's own sign-off of run 14 read +56.3 ps of setup and +6.3 ps of hold at FF, so the four
places change the partition's internal slack by less than 1 ps. The top's timing-only sign-off of run 3
read a functional WNS of -28.2 ps.

The worst 20 of the 47 failing endpoints are ``rt_step_out_beat`` registers of the step merge, all behind
``u_router.u_step_merge.u_arbiter.first[1]``. The worst path has six hold buffers (190 ps) in front of its
endpoint, and its capture clock arrives 22.5 ps before its launch clock::

   464.9  464.9   clock network delay (propagated)
   110.4  575.4 ^ u_router.u_step_merge.u_arbiter.first[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    31.9 1227.9 v hold14836/Y (BUFx2_ASAP7_75t_R)
    40.6 1386.4 v hold17283/Y (BUFx4_ASAP7_75t_R)
         1386.5   data arrival time
   442.4 1379.4   clock network delay (propagated)
    26.3 1375.7   clock reconvergence pessimism
         1358.6   data required time
          -27.9   slack (VIOLATED)

Partition pins
--------------

Worst slack (ps) through the partition pins of each interface in functional mode: setup at SS, and hold
at the worse of SS and FF. The full list by pin and context was written to ``build/flat/ports.tsv``; the committed list is that of the later run below.

================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
interface         dir  budget  setup  setup  setup  setup  hold   hold   hold   hold
                               part0  part1  part2  part3  part0  part1  part2  part3
================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
clock, reset      in   200     264.9  224.2  281.3  217.1  198.1  244.9  189.7  241.2
configuration     out  285     134.9  421.2  369.4  389.2  262.5  146.0  170.0  156.8
operand request   in   310     206.3  132.7  343.4  164.4  90.7   157.5  72.9   168.3
operand request   out  265     497.3  429.1  373.8  275.4  107.3  154.4  156.7  206.6
operand return    in   155     389.6  418.1  452.6  411.6  123.0  110.9  102.0  123.4
operand return    out  110     70.5   103.2  60.8   86.5   28.7   34.2   26.9   33.2
spill and fill    in   145     166.7  275.0  278.9  270.3  91.2   104.7  59.9   80.7
spill and fill    out  110     178.8  174.8  178.1  201.2  77.3   85.3   92.6   88.7
step in           in   300     97.4   306.8  137.9  307.2  140.1  68.9   141.4  72.5
step in           out  225     346.8  477.2  329.8  476.9  183.2  126.8  188.4  126.0
step out          in   300     457.7  365.1  447.4  257.9  88.9   135.5  104.4  196.1
step out          out  285     182.9  109.4  169.9  163.4  52.3   35.1   70.4   30.1
================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

In functional mode ``scan_en`` is held at 0 and the top's constraints cut the scan links, so the nine scan
pins of each context have no timed path and the 16 first scan flip-flops behind ``scan_in`` have no check.
In shift mode the links are timed: the worst is ``u_part3/scan_lockup_3`` to ``scan_out[3]`` at +1704 ps.

Clocks
------

Clock arrival (ps) at the flip-flops, midway between early and late. Entry is the arrival at the first cell
behind the partition's clock pin.

=======  ======  ========  =============  ============  =============
level    flops   SS entry  SS min / mean  SS max, skew  FF mean, skew
=======  ======  ========  =============  ============  =============
u_part0  13,213  147.7     416.4 / 422.6  430.2, 13.9   270.7, 13.0
u_part1  13,213  149.0     419.2 / 425.4  433.0, 13.9   269.5, 13.0
u_part2  13,213  147.1     415.7 / 421.9  429.6, 13.9   270.0, 13.0
u_part3  13,213  148.3     418.8 / 425.0  432.6, 13.9   267.3, 13.0
top      14,204            414.1 / 427.7  513.0, 98.9   260.1, 92.6
block    67,056            414.1 / 424.6  513.0, 98.9   267.4, 92.6
=======  ======  ========  =============  ============  =============

The partitions' registers sit within 6 ps of the top's mean at SS, and the skew across the levels is that
of the top's own tree.

Flat run on top run 4 and partition run 15
------------------------------------------

The same four sessions were run on the layouts that went through sign-off: the final top of run 4
with the routed partition of run 15 in its four places (``make flat-timing FLAT=build/flat/run4`` with
copies of those files). Flat timing closes in every place and mode.

==========  =========  =======  ========  =============
session     setup WNS  failing  hold WNS  unconstrained
==========  =========  =======  ========  =============
func, SS    +12.3      0        +18.2     16
func, FF    (+260.5)   0        +4.9      16
shift, SS   +1599.1    0        +18.2     0
shift, FF   (+1763.6)  0        +4.9      0
==========  =========  =======  ========  =============

==========  ===========  =========  =========  ============
level       setup func   hold func  hold func  setup shift
            SS           SS         FF         SS
==========  ===========  =========  =========  ============
u_part0-3   +29.8        +18.2      +6.9       +4493.2
top         +12.3        +24.3      +4.9       +1599.1
==========  ===========  =========  =========  ============

The worst setup path runs from the west spill slice's ``rmw_mask[1]`` to the write data pins of its
spill bank (+12.3 ps), which sign-off also reads as the top's worst. The partitions' internal setup is
+29.8 ps here against +38.5 ps in their own sign-off, mostly from the flow's extraction without via
resistance. At SS the partitions' registers arrive at 390.7 to 400.1 ps on average with 20.7 ps of
skew each, and the top's at 409.1 ps with 48.1 ps, so the skew across the levels is 65.4 ps.

Worst slack (ps) through the partition pins of each interface in functional mode, setup at SS and
hold at the worse corner. ``runs/flat_ports.tsv`` (written by ``scripts/flat_report.py``) gives every
pin in every place.

================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
interface         dir  budget  setup  setup  setup  setup  hold   hold   hold   hold
                               part0  part1  part2  part3  part0  part1  part2  part3
================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
clock, reset      in   200     394.4  233.4  199.0  227.4  126.3  220.7  217.1  213.8
configuration     out  285     216.3  406.1  194.1  401.2  230.8  142.2  241.6  150.0
operand request   in   310     251.6  123.0  425.5  159.7  109.5  116.1  90.2   180.8
operand request   out  265     474.8  435.0  309.6  434.2  122.9  132.2  190.6  142.5
operand return    in   155     441.8  424.2  528.9  476.5  112.5  120.9  79.7   98.2
operand return    out  110     121.8  108.3  190.3  135.1  24.7   35.4   24.6   25.7
spill and fill    in   145     152.3  215.2  221.7  197.5  96.7   109.8  72.8   101.4
spill and fill    out  110     191.0  186.2  125.0  175.7  55.6   65.5   76.3   83.4
step in           in   300     114.9  248.6  153.0  298.8  112.9  79.2   142.0  76.3
step in           out  225     307.1  531.8  307.4  513.3  188.5  77.7   197.3  111.2
step out          in   300     374.2  361.5  479.6  395.3  143.5  156.3  116.1  144.8
step out          out  285     147.1  116.6  125.6  157.5  65.1   35.8   59.6   29.4
================  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

Partition extraction
--------------------

The partition flow's extraction leaves the via resistance out. The functional SS session was repeated
with sign-off's extraction of the same partition. Clock arrivals moved by less than 1 ps, the partitions'
internal setup rose from +56.9 to +65.0 ps, and the slack through the partition pins moved by -5 to +20 ps
for setup and -16 to +5 ps for hold. The figures above keep the partition flow's extraction.

Not checked
-----------

The typical corner, slew, capacitance and fanout limits, pulse width and coupling were not checked. Every
copy reads the same partition extraction. The slack through a partition pin comes from one search over all
pins of a context, with four paths to each endpoint. The 32 scan pins that functional mode cuts were then
searched alone for each check and had no path.
