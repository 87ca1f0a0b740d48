..
   ==========================================================================
   stage_slack.rst : loop stage slack of runs tile-f18 and top-f18, by mode
   ==========================================================================

=======================================================
Loop stage slack of runs tile-f18 and top-f18, by mode
=======================================================

``make handoff``, through ``make stage-slack-report``, ran the stage check of
commit ``8cb71f0`` on the routed netlists and the flow's extracted parasitics
of runs tile-f18 and top-f18 (the layouts signed off in ``runs/top-f18.rst``;
the report notes uncommitted changes, which were the run's renewed
``runs/signoff.csv``).
Both levels were timed flat in OpenSTA at SS, once in functional and once in
shift mode, with paths from input ports left out. The lines below are taken
from the generated report, which ``scripts/checks/stage_slack.py`` writes to
``build/reports/stage_slack.rst`` and ``make handoff`` copies into
``build/handoff/reports``. That report ended STAGE SLACK PASS.

Each stage's worst setup slack is given in the following table, in ps. The
launch column names the loop stage of the register that starts the worst
path, or a dash for a register outside the loop. Untimed counts the stage's
data pins without a setup check, and constant those that hold a constant.

=====  =====  ========  ============  =======  ========  =========  =============  =======
stage  level  func      launch, func  untimed  constant  shift      launch, shift  untimed
=====  =====  ========  ============  =======  ========  =========  =============  =======
T0     tile   +214.8    -             0        0         +9214.8    -              0
T1     tile   +7.6      T10           0        0         +9007.6    T10            0
T2     tile   +0.3      T1            0        0         +9000.3    T1             0
T3     tile   +18.0     T2            0        0         +9018.0    T2             0
T4     tile   +0.5      T3            0        0         +9000.5    T3             0
T4     top    +182.2    -             0        0         +9484.0    -              48
T5     tile   +35.8     T4            0        0         +9035.8    T4             0
T6a    top    +46.4     T5            0        0         +9046.4    T5             0
T6b    top    +57.7     T6a           0        0         +9057.7    T6a            0
T7     top    +35.1     -             0        0         +9168.3    -              44
T8     top    +25.1     T7            0        0         +9053.1    -              0
T9     tile   +11.7     T8            0        2         +9011.7    T8             0
T10    tile   +22.8     T9            0        0         +9022.8    T9             0
=====  =====  ========  ============  =======  ========  =========  =============  =======

In functional mode the loop stages T1 to T10 spread 57.4 ps, from T2 at
+0.3 ps (``square_q[1]_rep6`` of tile 11) to T6b at +57.7 ps, within the
bound of 200 ps, and every stage meets setup. T0, whose path starts at the
top's second input register and ends where the loop latency starts, is
listed at +214.8 ps and not counted (the *Ixworth-CFR functional and
physical specification*, section 3.3, and finding R19 of the *Ixworth-CFR
design review*). The two constant T9 pins are ``lower_group_generate`` of
tiles 0 and 1. The base phase steps by 16 times the frequency, so its four
low bits are always zero and tied off at the top, and with lane terms 1 and
2 the lower group of those lanes can never generate a carry. The worst
paths of T0 and the top's T4 registers start at ``e1_valid`` and
``u_core_reset_sync.second_stage``, and that of T7 at the register port's
held address, on the crossing that ``set_max_delay`` bounds.

In shift mode every stage has about 9 ns of slack at the 10 ns shift period.
The data pins behind the top's clock gates have no clock in shift mode,
because OpenSTA passes no edge through a gate whose test enable is held at 1,
so 48 top T4 pins and 44 T7 pins are untimed there. The loop runs in
functional mode only, so the check lists shift mode and holds it to zero
slack, and judges the spread and the untimed pins in functional mode.
