.. ------------------------------------------------------------------
.. correlation.rst : flow and sign-off extraction on rel-3's hand-off
.. ------------------------------------------------------------------

=========================================
Extraction correlation with the sign-off
=========================================

The flow extracts the second ECO round's database once, in
``flow/finish.tcl``, with the seven-layer rules that the stack script
derives from the kit (``build/platform7/rcx_patterns7.rules``). The ECO
rounds time against that SPEF, and it is the hand-off SPEF. The sign-off
extracts the same database again with the kit's own
``rcx_patterns.rules``. The Release runs of 1.0 and the Release run of
1.1 note that the two put the capture clock of a scan path about 10 ps
apart at SS. This record finds the cause on rel-3's hand-off (commit
ba08027) and names the seven-layer rules in the sign-off configuration,
so that both read the same parasitics.

1. Parasitics compared
======================

Both extractions run OpenRCX on ``final/tanaro_cls.odb`` with extraction
model 0 and a 0.1 fF coupling threshold, and each writes one SPEF that
serves SS, TT and FF. Extracted again in a session of its own with each
rules file, the database gave both SPEFs byte for byte apart from the
date line, so the rules file is the only difference. The two SPEFs hold
the same 44,332 nets and 482,377 resistors, and every net has the same
resistance in both. The via resistances (17.2 ohm on V1 to V3, 11.8 ohm
on V4 and V5, 8.2 ohm on V6) come from the kit's RC settings, are kept
in the database, and are the ones that the sign-off sets, so resistance,
vias and corner are not the cause. The capacitance differs.

The totals of the two SPEFs are given below, with the clock nets taken
from the DEF's net use.

=========  ======  =========  ===========  ===============  =====  ======  ========
Nets       Count   Wire (um)  Flow C (fF)  Sign-off C (fF)  Total  Ground  Coupling
=========  ======  =========  ===========  ===============  =====  ======  ========
all        44,332  637,059    115,124      111,601          +3.2%  +10.6%  -2.4%
clock      1,464   33,516     5,410        5,172            +4.6%  +9.9%   -3.3%
signal     42,868  603,543    109,714      106,430          +3.1%  +10.7%  -2.4%
=========  ======  =========  ===========  ===============  =====  ======  ========

The split by layer uses the nets that are longer than 5 um and have at
least 90% of their wire on one layer.

=====  ====  =====  ======  ========
Layer  Nets  Total  Ground  Coupling
=====  ====  =====  ======  ========
M2     178   +0.6%  +1.4%   -0.1%
M3     485   +5.3%  +13.5%  +0.8%
M4     583   +2.4%  +8.9%   -1.9%
M5     89    +2.1%  +15.0%  -3.2%
M6     156   +2.2%  +8.8%   -7.5%
M7     1     +0.1%  +0.2%   -8.9%
=====  ====  =====  ======  ========

The layer values of the stack's RC settings (``setRC.tcl``) serve only
the estimates before routing, because OpenRCX takes wire resistance and
capacitance from the rules. Only the via resistances of that file reach
the extraction, and they equal the sign-off's.

2. Cause
========

A one-net test layout was extracted with both rules files. It holds a 20
um line of minimum width, alone or with dense crossing lines of another
net on the layer below, the layer above or both. The victim's total
capacitance in fF is given below, with the value of the table that each
result matches.

======================  =========  ===========  ===========================================
Victim                  Kit rules  Seven-layer  Tables (2 x fringe x 20 um)
======================  =========  ===========  ===========================================
M3 alone                1.282      1.282        M3 over 0: 1.281
M3 over M2              2.389      2.389        M3 over 2: 2.387
M3 under M4             2.263      2.263        M3 under 4: 2.261
M3 between M2 and M4    1.540      2.705        M3 over 2 under 4: 2.702, over 1 under 8: 1.539
M4 between M3 and M5    2.595      3.155        M4 over 3 under 5: 3.152, over 2 under 5: 2.592
M5 between M4 and M6    1.714      3.045        M5 over 4 under 6: 3.040, over 2 under 7: 1.712
M6 between M5 and M7    2.470      2.868        M6 over 5 under 7: 2.863, over 2 under 7: 2.466
M2 between M1 and M3    2.737      2.737        M2 over 1 under 3: 2.734
======================  =========  ===========  ===========================================

With the kit's rules, M3 between M2 and M4 reads less capacitance than
over M2 alone, which no geometry gives. A line between two neighbours
takes the table of another layer pair, whose lower layer lies farther
down (M3 between M2 and M4 takes M3 over M1 under M8). OpenRCX finds the
table of a wire with metal above and below by an index that depends on
the layer count, and the kit's rules count ten conductors against the
database's seven routing layers. Where the lower neighbour is M1 the
index does not depend on the count, so M2 is unaffected, and a wire with
metal on one side only reads the right table with either file. The
seven-layer rules count seven layers and match the tables in every case.
The flow's extraction therefore follows the kit's tables, and the
sign-off's leaves out 3.1% of the wire capacitance, most of it ground
capacitance on M3 to M6. Changing the count in either file alone,
without its tables, makes OpenRCX crash (signal 11).

3. Fix
======

Mending the flow to agree would make it wrong, so the flow is not
changed. The sign-off configuration now names the stack's rules for
every corner (``[[corner]]`` with ``rcx``, as the sign-off provides for
a variant platform), so that the sign-off extracts exactly what the flow
does. corr-2 ran ``signoff run signoff/tanaro_cls.toml --only timing``
with this change on a copy of rel-3's hand-off (ba08027+ is ba08027 with
the change), and its SPEF equals the flow's apart from the date line.
Every timing check passes:

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      14 of 14 items passed
            note: SS takes the project's own build/platform7/rcx_patterns7.rules as given
    PASS  clocks       16 of 16 items passed
    setup/func/SS   0.002477 ns (at least 0), u_subset1.g_engine[0].u_engine.c_context_q[1]_reg/QN
                    to u_subset1.g_engine[0].u_engine.ram_address_q[7]_reg/D

Because the configuration now names a file of the build, the CI's
function run depends on the platform. Without it, ``signoff run --only
design`` in a copy of the checkout fails ("corner SS: there is no file
build/platform7/rcx_patterns7.rules"), and after ``make platform`` it
passes with 14 of 14 items.

corr-3 ran the power and IR groups (``--only power,ir``) in the same
way, and both pass. The sign-off's figures before (rel-3) and after
(corr-2 and corr-3) are given below. The flow's own figures after
extraction were +2.5 ps of setup and +6.8 ps of hold (Release run of
1.1, section 2), which the sign-off now reads as well.

==================================  ===========  ==============
Figure                              rel-3        corr-2, corr-3
==================================  ===========  ==============
wire capacitance (pF)               111.6        115.1
setup, func, SS (ps)                +10.5        +2.5
setup, func, FF (ps)                +301.3       +299.7
hold, func, SS (ps)                 +23.9        +24.1
hold, func and shift, FF (ps)       +6.8         +6.8
mean core clock arrival, SS (ps)    396.1        400.0
port skew, func, SS, core_clk (ps)  34.0         35.0
clock slew, TT (ps)                 40.7         41.6
worst pin slew, SS (ps)             280.2        282.5
power, TT (mW)                      127.9        128.0
IR drop, VDD / VSS (%)              2.30 / 2.35  2.30 / 2.36
==================================  ===========  ==============

The first path of the sign-off's shift hold report at SS (``scan_in[5]``
to ``u_subset2.g_engine[2].u_engine.g_context[0].key_q[111]_reg/SI``)
and the worst setup path read as below. The flow's column is corr-1 on
the flow's SPEF, and the sign-off's columns are their own path reports.

=================================  =====  ==============  ===============
Term (ps)                          Flow   Sign-off rel-3  Sign-off corr-2
=================================  =====  ==============  ===============
reference register clock arrival   368.9  365.2           368.9
capture clock arrival              406.9  402.2           406.9
hold slack                         +25.0  +25.5           +25.0
worst setup slack, func, SS        +2.5   +10.5           +2.5
=================================  =====  ==============  ===============

4. Difference on the released hand-off
======================================

rel-3 was signed off on the kit's rules. corr-1 bounds what that
changed. It is eight OpenSTA sessions on rel-3's hand-off, at SS and FF
in both modes, with the sign-off's libraries, the committed SDC read as
the sign-off reads it and each of the two SPEFs in turn. With the
sign-off's SPEF they repeat the sign-off's figures (setup +10.52 ps at
SS, hold +6.78 ps at FF), and with the flow's SPEF they repeat corr-2's
(+2.48 ps, +6.82 ps). The table below gives the flow's figure less the
sign-off's, over the 10,054 register and SRAM clock pins, and over the
union of both sessions' 200 worst endpoints for setup and for hold. The
two modes agree to 0.01 ps on the clock pins.

==================================  ================  ================
Flow less sign-off (ps)             SS                FF
==================================  ================  ================
clock arrival, late                 +0.97 to +5.91    +0.55 to +3.85
clock arrival, early                +0.89 to +5.49    +0.52 to +3.53
setup slack, worst 200, func        -12.33 to -1.76   -6.53 to -0.78
setup slack, worst 200, shift       -12.33 to +0.05   -3.61 to +0.22
hold slack, worst 200, func         -0.04 to +0.82    -0.21 to +1.65
hold slack, worst 200, shift        -0.52 to +0.82    -0.21 to +1.65
==================================  ================  ================

The largest clock difference is 5.9 ps, at
``u_subset0.g_engine[0].u_engine.g_context[1].key_q[70]_reg/CLK``, and
the worst setup path lost 8.0 ps. The largest setup difference among the
worst 200 is 12.3 ps, at ``u_subset2.u_compare.best_q[18]_reg/D`` (+87.1
ps with the kit's rules, +74.8 ps with the stack's). Hold moves little,
because the launch and capture clocks move together and the scan ports'
budgets follow the mean clock arrival. On the scan path of section 3,
the capture clock arrives 4.7 ps later with the flow's SPEF and the
reference register 3.7 ps later, so the slack moves by 0.5 ps. The 10.7
ps of Third full pass, closure by class, section 2, was measured on
pass-2's hand-off and is not seen on rel-3.

5. Not run
==========

- The whole sign-off was not run with the change. corr-2 and corr-3 ran
  the timing, power and IR groups, whose figures rest on the
  parasitics.
- corr-1 did not time TT. corr-2 gives the sign-off's TT figures.
- ``make ci`` was not run with the change, in a fresh clone or
  otherwise.
- The test layout of section 2 is not committed. It is a scratch check
  of the extractor's tables, not of the design.
