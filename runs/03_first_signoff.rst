Run 3: clock tree, routing and the first whole sign-off
=======================================================

``make gds views`` took the placed design of run 2 through the clock tree,
timing repair, global and detailed routing, filler cells, the routed ECO, the
final database with SPEF, the GDS merge and the hand-off views in about two
minutes. ``signoff run signoff/ppmrx.toml`` then ran every check in both
modes at the three corners. The first whole run failed, and the second,
after the fixes below, passed. The layout is the same in both runs.

First whole run
---------------

The first run failed in four checks. Its report folder was not kept, so no
lines are quoted here.

==========  ====================================================  =========================================
check       cause                                                 fix
==========  ====================================================  =========================================
structure   lockup latches, the ID register's zero bits and the   each listed under ``[[allow]]`` with its
            rate field as constant outputs, the unread upper      reason (commit ``ae5be5d``)
            write-data bits and ``apb_penable``
crossings   the request and acknowledge synchronizers, both       each listed under ``[[crossing]]``, resets
            reset pins and the qualified register data were not   in ``func`` only
            declared
mutants     the bench of that day let more than the allowed       threshold and wrap runs added, survivors
            mutants survive                                       answered (commit ``d1aadea``)
record      no ``runs/signoff.csv`` yet                           written by ``--record`` in the second run
==========  ====================================================  =========================================

Second whole run
----------------

``signoff run signoff/ppmrx.toml -j 8 --record`` on commit ``66e0793``, with
the flow's results unchanged since (the final DEF of commit ``426f31a`` is
byte for byte the same). It ended::

   PASS  slack        42 of 42 items passed, 119 s
   PASS  lvs          12 of 12 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1342 s
           note: density was not checked
   figures: bench_frame_cycles=12828 synth_cells=40844 die_area_um2=2.4209e+06
     core_area_um2=2.3983e+06 cell_area_um2=7.9363e+05 wire_length_um=2.4444e+06
     power_mw=62.097 period_ns=8.7 setup_slack_ns=1.3486 hold_slack_ns=0.072232
   SIGNOFF PASS ppmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner is in the inner detector's state
metric recursion, ``u_inner.state_metric[0][0]`` to
``u_inner.state_metric[1][10]``, with 1.349 ns of slack. The worst hold
paths are register to SRAM input, as the plan expects.

Hold from the sign-off reports (``timing/MODE/CORNER/hold.rpt``), worst
path of each group:

=====  ======  ========================================================  ==========
mode   corner  worst path                                                slack (ns)
=====  ======  ========================================================  ==========
func   slow    ``u_ingest.write_data[1]`` to count1's SRAM input         0.242
func   typ     ``u_ingest.write_data[1]`` to count1's SRAM input         0.146
func   fast    ``u_inner.forward_done_reg`` to ``posterior_word[21]``    0.072
func   fast    ``apb_clk``: ``read_data[19]`` to ``scan_lockup_7_1``     0.149
func   fast    reset removal, ``u_core_reset_sync.u_stage2`` to          0.168
               ``u_sequencer.pass_limit[2]``
shift  fast    ``u_inner.forward_done_reg`` to ``posterior_word[21]``    0.072
shift  fast    reset removal, ``apb_rst_n`` to ``u_apb_reset_sync``      0.313
=====  ======  ========================================================  ==========

In ``shift`` the whole design is on ``scan_clk``, and the five worst hold
paths at the fast corner all stay inside the core tree (0.072 to 0.079 ns).
Every path between the two trees, through the lockup latches included,
therefore has at least 0.079 ns of hold slack (R9). In ``func`` hold is met
at every corner (R14), by 0.072 ns at the fast corner.

Coverage and mutants
--------------------

Lines are 99.4% covered (945 of 951) and branches 98.0% (443 of 452). The
mutant check caught 28 of 30 mutants over all modules and 18 of 20 in the
control logic. The four survivors were read against the RTL, and each is
unobservable by this argument, which is not a proof:

=====================================================  ============================================
survivor                                               why no test can see it
=====================================================  ============================================
``outer_siso.v:114``, ``parity_stage[4]`` inverted     it only sets the shift direction of the alpha
                                                       window buffer, which alternates every window;
                                                       inverted throughout, each window still leaves
                                                       in the reverse of its arrival order
``ppmrx.v:157``, ``count_valid_delayed`` not reset     it copies ``inner_count_read_enable``, which
                                                       is low while the core is in reset, and the
                                                       reset synchronizer holds reset for two clock
                                                       edges after the pin is released
``pass_sequencer.v:95``, ``frame_ready`` stuck at 1    ``pass_limit`` is then loaded in every idle
for ``pass_limit``                                     cycle, with the value it takes when the frame
                                                       is taken, and it is read only after that
``ingest.v:36``, ``port_frame_start`` not reset        it is used only together with ``port_valid``,
                                                       which is reset
=====================================================  ============================================

Clock tree
----------

``make clock-report`` on the routed database, with the SPEF of each corner
(the typical corner was added to the report after this run, on the same
database):

::

   corner   sinks     first    latest      mean      skew     SRAM lead  result
   slow      6360     1.829     2.455     2.253     0.509  0.365- 0.424  pass
   typ       6360     1.160     1.567     1.442     0.332  0.245- 0.282  pass
   fast      6360     0.796     1.068     0.986     0.220  0.163- 0.189  pass

The tree was built by the tree builder from an ``sg13g2_buf_16`` root with
buffers at most 350 um apart and a skew bound of 0.15 ns. Its 464 trunk nets
are routed on Metal4 and Metal5 at double width and spacing. The hand-placed
trunk of the plan was not built, because insertion stayed under 2.7 ns
without it. ``apb_clk`` has no tree of its own above the test clock
multiplexer, and its 61 registers hang below it.

Stages
------

=================  ==========  ========  ==========  =================================
stage              WNS (ns)    TNS (ns)  hold (ns)   notes
=================  ==========  ========  ==========  =================================
detailed place     +1.272      0         -0.513      ideal clocks
clock tree         +1.193      0         -0.202      12 SRAM clock pins 0.4 ns early
timing repair      +1.441      0         +0.100      port budgets read again
global route       n/a         n/a       n/a         12 edges over adjusted capacity
detailed route     +1.326      0         +0.077      0 violations, 0 antenna faults
routed ECO         +1.326      0         +0.085      11 cells added for hold
=================  ==========  ========  ==========  =================================

Global routing ends with 12 gcell edges over the adjusted capacity by one
track each, all with free tracks, and detailed routing is clean. The routed
design has 47,717 standard cells and 8 SRAMs, 793,629 um2 of standard-cell
area (52.4% of the core less macros).

Not checked
-----------

Sign-off's DRC did not check density, and no metal fill or seal ring was
drawn. The kit's RC rules are nominal only, so the slow and fast SPEF come
from one extraction scaled by sign-off. The SRAMs are black boxes in DRC and
LVS.
