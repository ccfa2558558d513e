.. ------------------------------------------------------------------------------
.. 27_insertion_rule.rst    Clock tree arcs of the models and the writer's rule
.. ------------------------------------------------------------------------------

=============================================================
Run 27: clock tree arcs of the models and the writer's rule
=============================================================

The Liberty models of the rbe block carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``. Until this run,
``make check-insertion`` held them to the clock arrivals at the port
registers, and release 1.3.1 failed it (run 20): the ``clk`` minimum arc at
SS lay 13.40 ps under the port registers in mode func. This run finds the
rule by which the model writer forms the arcs, recomputes it with sta for
every arc and table point, and changes the check to hold the arcs to that
rule within 0.5 ps.

The views were those of run 23, the clean clone of the design commit
d940db9 of release 1.3.1 built with ``make layout views``. Its final DEF
has the SHA-256 178a4b011bbc8a199cf5…, the same as run 20's. The check ran from commit
729b285 of the check scripts with the command below, which is the one that
``make check-insertion`` runs, on three sessions of one thread each. It was
run by hand so that make would not weigh the views' prerequisites.

::

    python3 scripts/check_insertion.py --views VIEWS --models VIEWS --netlist VIEWS/rbe.v \
        --constraints constraints --platform /opt/orfs/flow/platforms/asap7 \
        --modes 'func shift' --corners 'SS TT FF' --sta sta --jobs 3 --work WORK

1. The rule
===========

OpenSTA's model writer forms the clock tree arcs in
``MakeTimingModel::findClkTreeDelays`` and ``makeClkTreePaths``
(parallaxsw/OpenSTA, ``search/MakeTimingModel.cc``). For each input port
that is the source of one clock, it takes ``sta_->findClkDelays(clk,
scene_, true)`` and writes, for min and max, a positive unate arc from the
rise to rise and fall to fall entries and a negative unate arc from the
crossed ones::

    ClkDelays delays = sta_->findClkDelays(clk, scene_, true);
    ...
    delays.delay(clk_rf, end_rf, min_max, insertion, delay,
                 lib_clk_delay, latency, clk_path, exists);
    if (exists) {
      TimingModel *model = makeGateModelScalar(delay, end_rf);

Before it does, ``saveSdc`` moves the port delays, the port loads, the
derating factors and the clock insertions of the constraints aside
(``swapSdcWithBackup``), so the arcs carry no derate and no source latency.

``ClkLatency::findClkDelays`` (The-OpenROAD-Project/OpenSTA,
``search/ClkLatency.cc``) walks ``graph_->regClkVertices()`` and keeps, for
each clock edge, pin transition and min or max, the path of the extreme
latency. ``ClkDelays::delay`` returns that path's arrival less the time of
its clock edge::

    for (Vertex *clk_vertex : *graph_->regClkVertices()) {
    ...
          if (!exists || min_max->compare(latency, clk_latency))
            clk_delays.setLatency(clk_rf, end_rf, min_max, path, this);

The vertices in that set are the pins whose Liberty port is a register
clock (``Graph::makePinVertices`` and ``Graph::makeVertex`` in
The-OpenROAD-Project/OpenSTA, ``graph/Graph.cc``), and a port is one when
it is the source of a clock-to-output or latch enable arc
(``LibertyCell::addTimingArcSet`` in The-OpenROAD-Project/OpenSTA,
``liberty/Liberty.cc``)::

    if (role == TimingRole::regClkToQ()
        || role == TimingRole::latchEnToQ())
      from->setIsRegClk(true);

The set holds every flop and latch clock pin, the ``clk`` pins of the 16
SRAM macros and the ``rclk`` pin of the register file. It leaves out the
clock gates' ``CLK`` pins and the register file's ``wclk``, whose arcs are
checks only.

The layout tool's writer follows this rule with one difference in form: it
tabulates each arc over eight transitions of the clock port (0 to
317.794 ps for ``clk``) where OpenSTA writes one scalar. Each table point
equals the rule with the port's transition set to that point and no driver,
as the models are written from constraints without ``set_driving_cell``.

2. Candidates
=============

Each candidate below was computed in sta 3.1.0 from the routed netlist and
the SPEF of its corner, at every table point of each arc (port transition)
or at the transition that the constraints' driver gives the port (driven).
The differences are model less layout, in ps, at the worst point of each
arc.

======  ======================  =========  ===============  ============  =========
Column  Sinks                   Derate     Case analysis    Port          Edge
======  ======================  =========  ===============  ============  =========
A       port registers          none       of the mode      driven        own
B       port registers          none       of the mode      transition    own
C       registers               none       none             transition    own
D       register clock pins     none       none             transition    own
E       clock pins with checks  none       none             transition    own
F       register clock pins     5 %        of the mode      transition    own
G       register clock pins     none       none             driven        own
H       register clock pins     none       of the mode      transition    own
I       register clock pins     none       none             transition    other
======  ======================  =========  ===============  ============  =========

Column A is the comparison that check-insertion made up to this run. The
sink sets are the port registers (451 clock pins in mode func, 475 in
shift), the flop and latch clock pins (19,663), the register clock pins of
section 1 (19,680) and every clock pin with a timing check, which adds the
128 clock gates and the register file's ``wclk`` (19,809). The 5 %
derate is the on-chip variation of the constraints.

The worst difference of each candidate over all 48 arcs is listed below.

======  ==========================================================  ===========
Column  Candidate                                                   Worst (ps)
======  ==========================================================  ===========
A       port registers, driven (the former check)                   13.40
B       port registers                                              7.65
C       registers                                                   0.07
D       register clock pins (the rule)                              0.07
E       clock pins with checks                                      82.58
F       register clock pins, derated                                14.35
G       register clock pins, driven                                 7.70
H       register clock pins, with the case analysis of the mode     4.01
I       register clock pins, other edge                             35.39
======  ==========================================================  ===========

Candidate D equals every arc, both modes, both clocks, min and max, rise
and fall, at every corner, to within 0.07 ps: 0.07 ps at func SS, 0.06 ps
at shift SS, 0.05 and 0.06 ps at TT and 0.04 and 0.07 ps at FF. C gives
the same figures because no macro clock pin is an extreme: the SRAM and
register file clock pins arrive between 211.3 and 227.1 ps on the rising
edge at SS and 20 ps, inside the registers' 198.9 to 231.8 ps. The two
can't be told apart on this layout, and the check takes D, which is
OpenSTA's set.

The arc and the difference of each candidate at each arc are listed below.
The arc column gives the model at the driven transition of the port.

======  ======  =====  ====  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Corner  Mode    Clock  Side  Edge       Arc        A        B        C        D        E        F        G        H        I
======  ======  =====  ====  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
SS      func    clk    max   fall    245.77    +0.53    +7.65    -0.04    -0.04    -0.04   -14.34    -7.08    -0.04   +35.39
SS      func    clk    max   rise    232.74    -3.71    +4.01    -0.01    -0.01    -0.01   -12.55    -7.70    -0.01   -35.38
SS      func    clk    min   fall    207.67   -11.37    -5.39    -0.07    -0.07   +82.58   +12.43    -6.05    -0.07   +30.73
SS      func    clk    min   rise    199.35   -13.40    -6.84    -0.03    -0.03   +81.06   +10.90    -6.58    -0.03   -30.78
SS      func    pclk   max   fall     54.51    -6.41    -0.02    -0.02    -0.02    -0.02    -4.78    -6.41    -0.02   +25.76
SS      func    pclk   max   rise     51.46    -7.01    -0.02    -0.02    -0.02    -0.02    -3.49    -7.01    -0.02   -25.77
SS      func    pclk   min   fall     49.63    -5.31    +0.01    +0.01    +0.01    +0.01    +4.55    -5.31    +0.01   +25.73
SS      func    pclk   min   rise     46.07    -6.37    -0.54    +0.02    +0.02    +0.02    +3.27    -5.82    +0.02   -25.73
SS      shift   clk    max   fall    245.77    +0.53    +7.64    -0.04    -0.04    -0.04   -14.35    -7.08    -0.04   +35.38
SS      shift   clk    max   rise    232.74    -3.71    +4.01    -0.01    -0.01    -0.01    -8.36    -7.70    +4.01   -35.38
SS      shift   clk    min   fall    207.67    -7.11    -1.13    -0.06    -0.06   +82.58   +12.43    -6.05    -0.06   +30.73
SS      shift   clk    min   rise    199.35    -6.58    -0.03    -0.03    -0.03   +81.06   +10.90    -6.58    -0.03   -30.78
SS      shift   pclk   max   fall     54.51    -6.41    -0.02    -0.02    -0.02    -0.02    -4.78    -6.41    -0.02   +25.76
SS      shift   pclk   max   rise     51.46    -7.01    -0.02    -0.02    -0.02    -0.02    -3.49    -7.01    -0.02   -25.77
SS      shift   pclk   min   fall     49.63    -5.31    +0.01    +0.01    +0.01    +0.01    +4.55    -5.31    +0.01   +25.73
SS      shift   pclk   min   rise     46.07    -5.82    +0.02    +0.02    +0.02    +0.02    +3.27    -5.82    +0.02   -25.73
TT      func    clk    max   fall    187.24    -1.01    +3.71    +0.03    +0.03    +0.03   -11.22    -4.68    +0.03   +31.85
TT      func    clk    max   rise    179.49    -1.75    +3.15    +0.04    +0.04    +0.04    -9.63    -4.86    +0.04   -31.80
TT      func    clk    min   fall    159.57    -9.53    -5.50    +0.04    +0.04   +62.04    +9.92    -4.03    +0.04   +29.42
TT      func    clk    min   rise    154.39    -8.93    -4.73    +0.05    +0.05   +61.84    +8.45    -4.17    +0.05   -29.36
TT      func    pclk   max   fall     41.34    -4.32    -0.02    -0.02    -0.02    -0.02    -3.96    -4.32    -0.02   +26.15
TT      func    pclk   max   rise     39.71    -4.47    -0.01    -0.01    -0.01    -0.01    -2.65    -4.47    -0.01   -26.16
TT      func    pclk   min   fall     37.26    -3.67    -0.03    +0.01    +0.01    +0.01    +3.77    -3.65    +0.01   +25.99
TT      func    pclk   min   rise     35.60    -4.04    -0.27    -0.01    -0.01    -0.01    +2.47    -3.78    -0.01   -25.98
TT      shift   clk    max   fall    187.17    -1.08    +3.64    -0.06    -0.06    -0.06   -11.22    -4.75    +0.03   +31.78
TT      shift   clk    max   rise    179.49    -1.75    +3.15    +0.04    +0.04    +0.04    -6.78    -4.86    +2.77   -31.80
TT      shift   clk    min   fall    159.57    -5.82    -1.78    +0.04    +0.04   +62.04    +9.92    -4.03    +0.04   +29.42
TT      shift   clk    min   rise    154.39    -4.52    -0.31    +0.05    +0.05   +61.84    +8.14    -4.17    -0.31   -29.36
TT      shift   pclk   max   fall     41.34    -4.32    -0.02    -0.02    -0.02    -0.02    -3.96    -4.32    -0.02   +26.15
TT      shift   pclk   max   rise     39.71    -4.47    -0.01    -0.01    -0.01    -0.01    -2.65    -4.47    -0.01   -26.16
TT      shift   pclk   min   fall     37.26    -3.65    +0.01    +0.01    +0.01    +0.01    +3.77    -3.65    +0.01   +25.99
TT      shift   pclk   min   rise     35.60    -3.78    -0.01    -0.01    -0.01    -0.01    +2.47    -3.78    -0.01   -25.98
FF      func    clk    max   fall    157.45    +0.42    +3.76    +0.04    +0.04    +0.04    -9.53    -3.30    +0.04   +29.01
FF      func    clk    max   rise    151.79    +0.14    +3.78    +0.02    +0.02    +0.02    -8.12    -3.62    +0.02   -28.96
FF      func    clk    min   fall    133.65    -8.43    -5.52    +0.01    +0.01   +50.93    +8.42    -2.90    +0.01   +27.42
FF      func    clk    min   rise    129.69    -7.34    -4.18    +0.01    +0.01   +50.81    +7.03    -3.17    +0.01   -27.41
FF      func    pclk   max   fall     34.68    -3.09    -0.02    -0.02    -0.02    -0.02    -3.43    -3.09    -0.02   +24.73
FF      func    pclk   max   rise     33.72    -3.36    -0.02    -0.02    -0.02    -0.02    -2.20    -3.36    -0.02   -24.73
FF      func    pclk   min   fall     30.75    -2.95    -0.31    +0.01    +0.01    +0.01    +3.26    -2.65    +0.01   +24.40
FF      func    pclk   min   rise     30.03    -3.25    -0.38    -0.01    -0.01    -0.01    +2.03    -2.89    -0.01   -24.39
FF      shift   clk    max   fall    157.37    +0.34    +3.68    -0.07    -0.07    -0.07    -9.53    -3.38    +0.04   +28.93
FF      shift   clk    max   rise    151.79    +0.14    +3.78    +0.02    +0.02    +0.02    -6.00    -3.62    +2.05   -28.96
FF      shift   clk    min   fall    133.65    -5.12    -2.22    +0.01    +0.01   +50.93    +8.42    -2.90    +0.01   +27.42
FF      shift   clk    min   rise    129.69    -4.32    -1.15    +0.01    +0.01   +50.81    +5.97    -3.17    -1.15   -27.41
FF      shift   pclk   max   fall     34.68    -3.09    -0.02    -0.02    -0.02    -0.02    -3.43    -3.09    -0.02   +24.73
FF      shift   pclk   max   rise     33.72    -3.36    -0.02    -0.02    -0.02    -0.02    -2.20    -3.36    -0.02   -24.73
FF      shift   pclk   min   fall     30.75    -2.65    +0.01    +0.01    +0.01    +0.01    +3.26    -2.65    +0.01   +24.40
FF      shift   pclk   min   rise     30.03    -2.89    -0.01    -0.01    -0.01    -0.01    +2.03    -2.89    -0.01   -24.39
======  ======  =====  ====  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The 13.40 ps of run 20 splits in two. The clock port's driver (BUFx4 in
the constraints) adds 6.6 ps to every arrival (G against D), and the
earliest register of the block is not a port register: the falling-edge
retiming flop of ``scan_out[1]`` arrives 6.8 ps ahead of the earliest port
register in mode func, where ``scan_mode`` holds its output off the port.

3. The case analysis in mode shift
==================================

With the case analysis of mode shift (H), the ``clk`` max rise arc misses
by 4.01 ps at SS, 2.77 ps at TT and 2.05 ps at FF, and the min rise arc by
1.15 ps at FF. In that mode sta 3.1.0 carries no rising ``clk`` edge
through any clock gate: 13,050 of the 19,503 ``clk`` register clock pins
see only the falling edge. The clock gates of the kit (ICGx1 to ICGx8DC)
have two conditional ``CLK`` to ``GCLK`` arcs that carry the fall edge only
and one unconditioned arc that carries both. With ``scan_en`` at 1, the
condition ``(ENA) + (!ENA * SE)`` holds, and ``Sim::isDisabledCond`` in sta
3.1.0 then disables the unconditioned arc. Later OpenSTA keeps it when the
conditional arc lacks one of its edges (``arcEdgesMatch`` in
The-OpenROAD-Project/OpenSTA, ``search/Sim.cc``)::

    // asap7 ICG cells like ICGx1_ASAP7_75t_R have broken conditional timing arcs
    // that only have one rise/fall edge. If the condition is true, disabling the
    // default timing arcs blocks a rise/fall edge, breaking downstream timing.

The writer keeps the rising edge: its shift arcs equal its func arcs to
0.01 ps. The check therefore takes the rule's arrivals without the case
analysis, which changes no ``clk`` or ``pclk`` arrival in mode func (D
against H) and gives back the rising edge in mode shift.

4. The check
============

check-insertion now compares each arc with candidate D at every point of
its table and fails a difference over 0.5 ps. The equality is not exact
to the model's 0.01 ps: sta and the layout tool's timer compute the same
rule from the same parasitics, and their delay calculators differ by up to
0.07 ps, which the limit covers seven times over. The port registers'
arrivals under the driver stay printed as information for the integration
notes. The results before and after are listed below.

====================================  ========================  ========================
Figure                                Former check              This run
====================================  ========================  ========================
Arcs compared                         48 at the driven point    48 at 8 points each
Arcs failed                           18 over 5 ps or 2 %       0 over 0.5 ps
Worst difference                      −13.40 ps (func SS clk    −0.07 ps (func SS clk
                                      min rise)                 min fall)
Verdict                               FAIL                      PASS
Time, 3 sessions at once              139 s                     579 s
====================================  ========================  ========================

The former check was rerun on the same views for this table. It gave the
lines that run 20 quotes (−13.40 ps in mode func and −6.58 ps in mode
shift for the ``clk`` min rise arc at SS), and 18 failing arcs where the
summary of run 20 gives 19. Both times were taken with other sessions
loading the machine. The new check times each clock at 16 transitions under
three conditions, which accounts for its longer run.

Lines of the passing run::

    check-insertion: func SS clk  min rise: model against the 19503 register clock pins at 8 transitions, worst at 160 ps: model  212.90 ps, layout  212.93 ps (u_scan.scan_out_retime[1]$_DFF_N_/CLK), difference  -0.03 ps (limit 0.50) pass
    check-insertion: func SS clk  min rise: port registers  212.75 ps at  22.7 ps over 302, model there  199.35 ps, difference -13.40 ps (information)
    check-insertion: shift SS clk  max rise: model against the 19503 register clock pins at 8 transitions, worst at 80 ps: model  240.03 ps, layout  240.04 ps (u_res.g_capture[3].held[60]$_DFF_P_/CLK), difference  -0.01 ps (limit 0.50) pass
    check-insertion: 6 timing sessions in 579 s
    check-insertion: PASS

The check was seen to fail on a copy of the SS model whose ``clk`` min
rise arc was raised by 10 ps at every point, run at func SS alone::

    check-insertion: func SS clk  min rise: model against the 19503 register clock pins at 8 transitions, worst at 20 ps: model  208.87 ps, layout  198.88 ps (u_scan.scan_out_retime[1]$_DFF_N_/CLK), difference +10.00 ps (limit 0.50) FAIL
    check-insertion: FAIL

It also fails when a model is missing, before any session starts.

5. Not checked
==============

The layout tool's writer was not read, only its output: the rule is
OpenSTA's, and the case analysis in mode shift is inferred from the
writer's shift arcs equalling its func arcs. A future clock mux set by case
analysis would make the two modes differ, and the check would then compare
the shift models with arrivals that ignore it. The registers and the
register clock pins give the same figures on this layout, so the presence
of the macro clock pins in the rule rests on the source alone. The check
ran outside make on these views. Through make it passed on the layout of
release 1.4 (run 25's build, 48 arcs, worst 0.20 ps, 582 s), and run 26
records it on the release layout.

The blocking of the rising ``clk`` edge at the clock gates also holds in
the other sta checks that read mode shift (check-views, check-sdc and
scan-window): the registers behind a clock gate have no rising ``clk``
arrival there, so their shift paths are not timed by sta 3.1.0. Those
checks were not changed or rerun.
