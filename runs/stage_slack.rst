..
   ==========================================================================
   stage_slack.rst : loop stage slack of runs tile-f6 and top-f5, by mode
   ==========================================================================

=====================================================
Loop stage slack of runs tile-f6 and top-f5, by mode
=====================================================

``make handoff RUN=top-f5 TILE_RUN=tile-f6`` ran ``make stage-slack-report``
on the routed netlists and the flow's extracted parasitics of release 1.0
(runs tile-f6 and top-f5, commit ``eda9bf2``). Both levels were timed flat
in OpenSTA at SS, once in functional and once in shift mode, with paths from
input ports left out. The lines below are taken from the generated report,
``build/reports/stage_slack.rst``, which ``scripts/checks/stage_slack.py``
writes and ``make handoff`` copies into ``build/handoff/reports``.

Each stage's worst setup slack is given in the following table, in ps. The
launch column names the loop stage of the register that starts the worst
path, or a dash for a register outside the loop. Untimed counts the stage's
data pins that have no setup check in that mode.

=====  =====  ========  ==============  =======  =========  ==============  =======
stage  level  func      launch, func    untimed  shift      launch, shift   untimed
=====  =====  ========  ==============  =======  =========  ==============  =======
T0     tile   +63.0     -               0        +9296.2    -               0
T1     tile   +9.3      T10             0        +9009.3    T10             0
T2     tile   +6.0      T1              0        +9006.0    T1              0
T3     tile   +4.7      T2              0        +9004.7    T2              0
T4     tile   -17.4     T4              0        +9001.4    T3              0
T4     top    +79.0     -               0        +9536.6    -               48
T5     tile   +4.0      -               0        +9033.0    T4              0
T6a    top    +6.5      T5              0        +9006.5    T5              0
T6b    top    +23.8     T6a             0        +9023.8    T6a             0
T7     top    +12.5     -               0        +9163.0    -               32
T8     top    +92.6     T7              0        +9147.8    -               0
T9     tile   -25.2     T8              5        +8974.8    T8              5
T10    tile   +24.4     T9              0        +9024.5    T9              0
=====  =====  ========  ==============  =======  =========  ==============  =======

In functional mode the spread is 117.8 ps, from T9 at -25.2 ps to T8 at
+92.6 ps, within the bound of 200 ps. Two stages are negative in this flat
timing, though the top's sign-off with the tile's views passes setup: T9
from the NCO frequency replica into tile 9's phasor logic and T4 from
``wrap_z[29]`` into tile 0. The tile's views carry no on-chip-variation
derate, which accounts for the difference (``runs/top-f5.rst``). The worst
paths of T0, T5 and the top's T4 registers start at
``u_core_reset_sync.second_stage``, and that of T7 at the register port's
held address, on the crossing that ``set_max_delay`` bounds.

In shift mode the spread is 321.5 ps, from T9 at +8974.8 ps to T0 at
+9296.2 ps, over the bound, so the report's verdict is STAGE SLACK FAIL.
At the 10 ns shift period every stage has about 9 ns of slack. The data pins
behind the top's clock gates have no clock in shift mode, because OpenSTA
passes no edge through a gate whose test enable is held at 1, so 48 top T4
pins and 32 T7 pins are untimed there. Five T9 data pins have no setup check
in either mode. They were not traced. The project's ``check-stage-slack``
judges the functional mode and passed.
