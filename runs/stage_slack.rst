..
   ==========================================================================
   stage_slack.rst : loop stage slack of runs tile-f2 and top-f2, by mode
   ==========================================================================

=====================================================
Loop stage slack of runs tile-f2 and top-f2, by mode
=====================================================

``make handoff RUN=top-f2 TILE_RUN=tile-f2`` at commit ``4f808fd`` ran
``make stage-slack-report`` on the routed netlists and the flow's extracted
parasitics of runs tile-f2 and top-f2 (built from commit ``65528b4``). Both
levels were timed flat in OpenSTA at SS, once in functional and once in
shift mode, with paths from input ports left out. The lines below are taken
from the generated report, ``build/reports/stage_slack.rst``, which
``scripts/checks/stage_slack.py`` writes and ``make handoff`` copies into
``build/handoff/reports``. The report took about 5 minutes on 2 threads.

Each stage's worst setup slack is given in the following table, in ps. The
launch column names the loop stage of the register that starts the worst
path, or the register itself when it is outside the loop. Untimed counts the
stage's data pins that have no setup check in that mode.

=====  =====  ======  =======================  ========  =======  ====================  ========
stage  level  func    launch, func             untimed   shift    launch, shift         untimed
=====  =====  ======  =======================  ========  =======  ====================  ========
T0     tile   +8.0    core reset synchronizer  0         +9402.2  E1 (``e1_valid``)     0
T1     tile   +7.6    T10                      0         +9007.6  T10                   0
T2     tile   +11.0   T1                       0         +9011.0  T1                    0
T3     tile   -10.2   core reset synchronizer  0         +9007.9  T2                    0
T4     tile   -146.9  T3                       0         +8853.0  T3                    0
T4     top    +115.7  core reset synchronizer  0         +9487.9  T3                    48 of 49
T5     tile   -48.6   core reset synchronizer  0         +9023.1  T4                    0
T6a    top    -65.3   T5                       0         +8934.6  T5                    0
T6b    top    +18.5   T6a                      0         +9018.5  T6a                   0
T7     top    -2.4    ``u_reg_if`` address     0         +9150.3  ``u_reg_if`` address  34 of 54
T8     top    +31.5   T7                       0         +9135.7  T8                    0
T9     tile   -53.9   T8                       5 of 368  +8946.1  T8                    5 of 368
T10    tile   +24.9   core reset synchronizer  0         +9026.8  T9                    0
=====  =====  ======  =======================  ========  =======  ====================  ========

In functional mode the spread is 178.4 ps, from T4 at -146.9 ps to T8 at
+31.5 ps, within the bound of 200 ps and equal to the figure of
``check-stage-slack`` in run top-f2. The worst paths of T0, T3, T5, T10 and
the top's T4 registers start at ``u_core_reset_sync.second_stage``, whose
synchronous reset reaches the loop registers, and that of T7 starts at the
register port's held address, on the crossing that ``set_max_delay`` bounds.
The loop paths of those stages therefore have at least the slack shown. A
figure over loop paths alone was not measured.

In shift mode the spread is 549.2 ps, from T4 at +8853.0 ps to T0 at +9402.2
ps, over the bound. The reset bypass takes the synchronizer out of the reset
path there, and the paths from ``rst_n`` are left out, so T0 shows its data
path from the E1 registers, +402.2 ps at the functional period against +8.0
ps for the reset path. Stages whose worst path is the same in both modes
read their functional figure plus the 9 ns of longer period, within 0.1 ps.
The data pins behind the top's clock gates have no clock in shift mode,
because OpenSTA passes no edge through a gate whose test enable is held at
1, so 48 of 49 top T4 pins and 34 of 54 T7 pins are untimed there, and the
integrator-to-frequency path that sets T8 in functional mode is absent.
Neither changes the tightest or the loosest stage.

Five T9 data pins have no setup check in either mode. They were not traced.
