..
   ==========================================================================
   README.rst : table of flow runs
   ==========================================================================

=================
Ixworth-CFR runs
=================

Every run that decided something is listed here, failed ones too, with a
record of its own in this folder. Up to run top-r5, timing is the flow's own
report after placement with ideal clocks. Runs ending in ``sign-off`` give the
sign-off command's figures on the final layout with extracted parasitics
(setup at SS, hold at FF, functional mode); ``runs/signoff.csv`` holds the
recorded figures of those runs. Area is the standard-cell area without taps
and fill. DRC counts the router's violations after detailed routing (for top-f16, after
its routed ECO, all but a few of them on the spaced rule of clock nets, see its record).
A WNS marked (f) is the flat timing check's figure.

The runs are listed in the following table.

=========  =========  ==========  ========  =========  =========  ========  =====  =========  ================
run        level      stage       WNS ps    TNS ps     hold ps    overflow  DRC    cells      area um2
=========  =========  ==========  ========  =========  =========  ========  =====  =========  ================
top-s1     top        synthesis   n/a       n/a        n/a        n/a       n/a    41,590     5,170 (synth)
tile-r1    tile       placement   -175.1    -1,597.8   +36.6      n/a       n/a    20,655     2,240.8
top-r1     top        placement   -441.6    -61,800    +27        0         n/a    26,616     3,372 (synth)
tile-r2    tile       placement   -5.75     -14.4      +11.6      n/a       n/a    18,229     2,033.5
top-r2     top        placement   -402.7    -15,967    -13.4      n/a       n/a    27,147     4,143 (synth)
top-r3     top        placement   -280.0    -20,045    n/a        n/a       n/a    27,147     4,143 (synth)
top-r4     top        placement   -72.9     -2,628     -14.1      n/a       n/a    33,235     4,012.2
top-r5     top        placement   -69.7     -4,418     -14.0      n/a       n/a    33,036     3,996.9
tile-r3    tile       GDS         -16.8     -248       +9.0       0         0      18,484     2,072.6
top-c1     top        clock tree  -128.6    n/a        -37.1      n/a       n/a    n/a        n/a
top-t1     top        clock tree  -47.4     n/a        n/a        n/a       n/a    n/a        n/a
top-t2     top        global rt.  -422      n/a        n/a        0         n/a    n/a        n/a
tile-f1    tile       sign-off    -17.7     -22.4      +7.4       0         0      19,362     2,334.2
top-f0     top        sign-off    -382.0    -9,416     -17.1      0         0      35,179     4,420.5
top-f1     top        sign-off    -56.5     -3,019     -13.8      0         0      34,445     4,386.3
top-p1     top        IR study    n/a       n/a        n/a        n/a       n/a    n/a        n/a
top-g1     top        global rt.  -90.7     n/a        +18.8      0         n/a    n/a        n/a
top-k1     top        clock tree  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f2    tile       sign-off    -18.3     -25.4      +7.9       0         0      19,375     2,336.2
top-f2     top        sign-off    -99.7     -6,157     -24.4      0         0      37,451     4,606.3
tile-f3    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-h1     top        routed      n/a       n/a        n/a        0         6      n/a        n/a
tile-f4    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-f3     top        sign-off    -15.8     -105.5     -28.4      0         0      38,870     4,674.8
top-v1     top        sign-off    +4.2      0          +3.4       n/a       n/a    n/a        n/a
tile-f5    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-f4     top        sign-off    +5.4      0          -7.6       0         fail   n/a        4,720.8
tile-f6    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-f5     top        sign-off    +5.4      0          -7.8       0         0      39,180     4,720.8
top-x1     top        clock tree  -65.1     n/a        n/a        n/a       n/a    n/a        n/a
top-v2     top        sign-off    +4.6      n/a        +0.2       0         n/a    n/a        n/a
tile-f7    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-f6     top        sign-off    +5.1      0          +3.2       0         0      n/a        5,140.7
tile-f8    tile       sign-off    +4.7      0          +9.0       0         0      19,344     2,333.0
top-f7     top        sign-off    -0.6      -0.6       -10.1      0         0      n/a        4,754.3
top-v3     top        global rt.  n/a       n/a        n/a        n/a       n/a    n/a        n/a
top-v4     top        routed ECO  -0.6      n/a        -11.7      n/a       n/a    n/a        n/a
tile-f9    tile       routed      n/a       n/a        n/a        0         0      n/a        n/a
top-f8     top        routed      -43.6     n/a        +3.1       0         0      n/a        n/a
tile-f10   tile       sign-off    +10.0     0          +9.3       0         0      n/a        2,427.7
top-f9     top        sign-off    -115.7    -3,208     +2.3       0         0      40,100     4,874.9
tile-f11   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f10    top        global rt.  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f12   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f11    top        sign-off    -71.0     -640.6     +3.6       0         0      39,872     4,853.6
top-v5     top        global rt.  -34.4     -221.5     +20.0      0         n/a    n/a        n/a
tile-f13   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f12    top        sign-off    -6.3      -9.7       -4.5       0         0      n/a        4,851.3
top-v6     top        sign-off    -5.5      -7.8       -4.1       0         0      n/a        4,853.3
top-v7     top        routed ECO  -5.6      -7.8       +3.5       0         0      n/a        n/a
top-v8     top        global rt.  -21.2     n/a        n/a        0         n/a    n/a        n/a
tile-f14   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f13    top        sign-off    +3.2      0          +7.3       0         0      n/a        4,917.3
top-v9     top        global rt.  n/a       n/a        n/a        n/a       n/a    n/a        n/a
top-v10    top        global rt.  -13.6     n/a        n/a        n/a       n/a    n/a        n/a
tile-f15   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f14    top        sign-off    +0.03     0          +4.7       0         0      n/a        4,887.7
top-v11    top        routed ECO  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f16   tile       sign-off    +0.4      0          +9.7       0         0      n/a        2,432.1
top-f15    top        sign-off    +0.03     0          +4.7       0         0      40,326     4,888.4
top-v12    top        flat study  -0.98     -0.98      n/a        n/a       n/a    n/a        n/a
tile-f17   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f16    top        sign-off    +3.5      0          +3.5       0         422    40,458     4,906.0
top-v13    top        flat study  -5.12     -6.38      +4.7       n/a       n/a    n/a        n/a
top-v14    top        routed ECO  n/a       n/a        n/a        n/a       n/a    n/a        n/a
top-v15    top        flat study  +0.32     0          +3.5       n/a       n/a    n/a        n/a
tile-f18   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f17    top        sign-off    +3.5      0          +3.5       0         422    40,458     4,906.0
top-v16    top        sign-off    +3.5      0          +3.5       0         422    40,458     4,906.0
top-f18    top        sign-off    +3.5      0          +3.5       0         422    40,458     4,906.0
top-v17    top        trim study  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f19   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-v18    top        routed      -25.1     -123.7     -1.2       0         n/a    n/a        n/a
top-f19    top        sign-off    +3.1      0          +3.7       0         362    39,667     4,836.1
tile-f20   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f20    top        routed      -13.7     n/a        n/a        0         n/a    n/a        n/a
tile-f21   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f21    top        routed      -8.5      n/a        n/a        0         n/a    n/a        n/a
top-v19    top        routed ECO  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f22   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f22    top        routed      -8.5      n/a        n/a        0         n/a    n/a        n/a
top-v20    top        routed ECO  n/a       n/a        n/a        n/a       n/a    n/a        n/a
tile-f23   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f23    top        global rte  n/a       n/a        n/a        0         n/a    n/a        n/a
top-v21    top        routed ECO  n/a       n/a        n/a        n/a       0      n/a        n/a
top-v22    top        sign-off    +0.4 (f)  n/a        -9.3       n/a       0      n/a        n/a
tile-f24   tile       sign-off    +0.4      0          +9.7       0         0      20,039     2,432.1
top-f24    top        routed      -11.6     n/a        n/a        0         0      n/a        n/a
top-v23    top        sign-off    -11.7     n/a        +3.0       n/a       0      n/a        4,861.8
=========  =========  ==========  ========  =========  =========  ========  =====  =========  ================

Records:

* ``top-s1.rst``: the top's size with 8 DFT bins, and the choice of 4.
* ``tile-r1.rst``: the first tile placement, limited by T9.
* ``top-r1.rst``: the first top placement, limited by the 16-lane sums.
* ``tile-r2.rst``: T9 and T4 moved across their stage boundaries.
* ``top-r2.rst``: pipelined power and DFT sums, and the flow's reset-bypass path.
* ``top-r3.rst``: repair on the functional paths; T6 remains the limit.
* ``top-r4.rst``: ABC's area script at the top, WNS -72.9 ps.
* ``top-r5.rst``: the committed top with the freeze gating, WNS -69.7 ps.
* ``tile-r3.rst``: the first routed tile, and the tighter output budgets.
* ``top-c1.rst``: clock tree trials, and why the top needs the routed tile's views.
* ``top-t1.rst``: the top on the routed tile's views.
* ``top-t2.rst``: replication and scan at the top; T6 at global routing.
* ``tile-f1.rst``: the tile to GDS and its whole sign-off run.
* ``top-f0.rst``: the top with the one-stage error sum to GDS and sign-off.
* ``top-f1.rst``: the top with the two-stage error sum to GDS and sign-off.
* ``top-p1.rst``: static drop with the bump pads, and the grid of the next build.
* ``top-g1.rst``: repair settings and per-tile clock drivers, to global routing.
* ``top-k1.rst``: tile clock pins measured after routing, and a balancing study.
* ``tile-f2.rst``: the tile of one ``make signoff`` from a clean checkout.
* ``top-f2.rst``: the top of the same ``make signoff``, and its sign-off.
* ``tile-f3.rst``: SLVT output registers at their pins, and the tile's first sign-off pass.
* ``top-f3.rst``: the closing ``make signoff`` (runs tile-f4 and top-f3).
* ``top-h1.rst``: own clock distributions for the tile pins and port registers, and a routed ECO that did not route.
* ``top-v1.rst``: the port-band trim and the flavour ECO on the routed top-f3 database.
* ``top-f4.rst``: the closing ``make signoff`` of ``ce54a39`` (runs tile-f5 and top-f4).
* ``top-f5.rst``: the closing ``make signoff`` of ``eda9bf2`` (runs tile-f6 and top-f5), the build of release 1.0.
* ``top-x1.rst``: the 33-bit integrator of R15.1 through the clock tree.
* ``top-v2.rst``: the top built with port leaves sized by register count and the shift-aware flavour ECO.
* ``top-f6.rst``: runs top-f6 and top-f7, two closing ``make signoff`` runs, the second with the tile's views derated.
* ``top-v3.rst``: compact clock leaves, and the tile input edges behind the flat-timing gap (study).
* ``top-v4.rst``: the routed ECO with hold buffers on the top-f7 database (study).
* ``top-f9.rst``: runs top-f8 to top-f10, closing runs with the R13 lane term, the new flow stages and the two-row tile margins.
* ``top-f11.rst``: runs tile-f12 and top-f11, the closing ``make signoff`` of ``7d29afa``, with the causes of top-f9's slews and power.
* ``top-v5.rst``: the core reset's output stage clocked earlier, judged at global route against top-f10.
* ``top-f12.rst``: runs tile-f13 and top-f12, the closing ``make signoff`` of ``31b26e3``, and studies top-v6 and top-v7, the fixed routed ECO on top-f12's database.
* ``top-f13.rst``: runs tile-f14 and top-f13, the closing ``make signoff`` of ``58b8448``, with the top's sign-off run again on ``27dba82``, and study top-v8, the wrap register places and column-first clone groups at global routing.
* ``top-f14.rst``: runs tile-f15 and top-f14, the closing ``make signoff`` of ``77c6567``, cut short in its project checks, with studies top-v9 and top-v10 (link repeaters) and top-v11 (the routed ECO's slew check replayed).
* ``top-f15.rst``: runs tile-f16 and top-f15, the closing ``make signoff`` of ``ba90f24``, SIGNOFF PASS at both levels, with its flat timing, stage balance and hand-off, and study top-v12 (BUFx12f link repeaters timed flat on its routed netlist).
* ``top-f16.rst``: runs tile-f17 and top-f16, the closing ``make signoff`` of ``e34d87b`` with BUFx12f link repeaters, SIGNOFF PASS at both levels and flat timing passing, stage balance failing on T0, and studies top-v13 to top-v15 (the tile clock trim of branch ``tile-trim``).
* ``top-f17.rst``: runs tile-f18 and top-f17, the closing ``make signoff`` of ``964dab4`` with the stage balance over T1 to T10 (R19), which rebuilt top-f16's layouts exactly, and study top-v16 (the tile clock trim through the routed ECO and sign-off).
* ``top-f18.rst``: run top-f18, the ``make signoff`` of ``8cb71f0`` with the tile clock trim (tile pins +5.0 to +15.6 ps at SS, -2.7 to +4.8 ps at FF, all 16 offsets before and after), on tile-f18's tile kept by its input hash, SIGNOFF PASS at both levels with every project check passing, and study top-v17 (what holds tile 0 at +15.6 ps).
* ``top-f19.rst``: runs tile-f19 and top-f19, the layout of the sliding DFT twiddle and register-port fixes from an empty build folder, with the top restarted at the clock tree (``79cfe5a``) and twice at the routed trim stage (``bfd1ec1``, ``010e0db``), and study top-v18 (sign-off timing of the database before the routed ECO, -25.1 ps on the broadcast paths into tiles 8 and 9).
* ``top-f20.rst``: runs tile-f20 and top-f20, the ``make signoff`` of ``90c5ee4`` with the tile views' input tables and the link repeater beside tile 7, stopped after the trim stage and the flavour ECO with the link at -13.7 ps.
* ``top-f21.rst``: runs tile-f21 and top-f21, the ``make signoff`` of ``32f98c2`` with link feeds and halfway repeaters, stopped by the out-of-memory killer in the routed ECO with two broadcast pins of tile 8 at -8.5 ps, and study top-v19 (a split buffer for tile pins that miss setup behind a slow edge, branch ``tile-pin-split``).
* ``top-f22.rst``: runs tile-f22 and top-f22, the ``make signoff`` of ``3a60e92`` with repeaters on slow wires to tile pins, stopped by hand in its routed ECO after the route stopped on DRT-1231, readings on its database after the flavour ECO, and study top-v20 (the tile clock leaf flavour and the launch clock moves of ``9ed1812``, from the routed ECO on).
* ``top-f24.rst``: run top-f23 (``2b29937``, the scan input buffers, stopped at its detailed route), runs tile-f24 and top-f24 (``b9c546a``, stopped in its routed ECO on DRT-1231, with the tile reset pins at -11.6 ps), the router's worker-boundary pins behind DRT-1231, and studies top-v21 (the worker-boundary step on top-v20's ECO), top-v22 (main's routed ECO on top-f22's database, to sign-off and flat timing) and top-v23 (the routed ECO of ``5ac7ede`` on top-f24's database, to sign-off).
* ``stage_slack.rst``: the loop stage slack of runs tile-f18 and top-f18 by mode.
* ``release-1.0.rst``: the release note of 1.0.
* ``latency.rst``: the loop latency of every lane from the bench's latency probes.
