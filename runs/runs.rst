Runs
====

One row per run that decided something. The mutant runs are in the records
Mutant bar and Mutant survivors of release 1.3. Setup and hold slacks are at the
slow corner unless marked, in ns. Placement rows use estimated parasitics and
ideal clocks; routed rows use extracted parasitics and the built trees.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - overflow
     - router DRC
     - cells
     - cell area um2
     - record
   * - trial placement
     - 97567a6
     - stitched placement
     - +0.830
     - 0
     - -0.730
     - not routed
     - not routed
     - 34,962 (synthesis)
     - 739,090 (synthesis, scan size)
     - Trial placement
   * - first route
     - 2552a8f
     - routed, GDS
     - +0.792
     - 0
     - +0.159 (fast +0.077)
     - 1 gcell edge by one track
     - 0
     - 43,216
     - 832,017
     - First route
   * - sign-off timing on the first route
     - 2552a8f
     - sign-off timing groups
     - +0.834
     - 0
     - +0.173 (fast +0.065)
     - not judged
     - not judged
     - 43,216
     - 832,017
     - First route
   * - first full sign-off
     - 2552a8f
     - whole sign-off
     - +0.834
     - 0
     - +0.173 (fast +0.065)
     - not judged
     - 0 (196 NW.b1 in the kit's deck)
     - 43,216
     - 832,017
     - First full sign-off
   * - keep-outs, old estimate
     - 33a1139
     - routed
     - +0.680
     - 0
     - +0.010 (fast -0.044)
     - 1 gcell edge
     - 0
     - 43,533
     - 834,051
     - First full sign-off
   * - keep-outs, estimate on the sign-off rules, ECO
     - e69c50d
     - routed, ECO, GDS
     - +0.776
     - 0
     - +0.220 (fast +0.075)
     - 1 gcell edge
     - 0
     - 43,455
     - 831,783
     - First full sign-off
   * - sign-off of the frozen design
     - e69c50d
     - whole sign-off, recorded
     - +0.862
     - 0
     - +0.220 (fast +0.069)
     - 1 gcell edge
     - 0 (kit deck clean)
     - 43,455
     - 831,783
     - Sign-off of the frozen design
   * - decap as fill after routing, DRC alone
     - 3f3ae91
     - routed database of e69c50d refilled, DRC
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 (kit deck clean)
     - 43,455
     - 831,783
     - Decap fill
   * - decap ahead of routing
     - 12f5e10
     - routed, ECO, GDS
     - +0.774
     - 0
     - +0.221 (fast +0.076)
     - not judged
     - 0
     - 43,454
     - 831,777
     - Decap fill
   * - clock trees to 0.20 ns, decap, sign-off recorded
     - 78422d1
     - whole sign-off, recorded
     - +0.892
     - 0
     - +0.239 (fast +0.067)
     - not judged
     - 0 (kit deck clean)
     - 43,331
     - 839,470
     - Clean sign-off with decap and the new clock trees
   * - clean sign-off from a fresh clone
     - c65dc73
     - rebuilt from synthesis, whole sign-off, own checks
     - +0.892
     - 0
     - +0.239 (fast +0.067)
     - not judged
     - 0 (kit deck clean)
     - 43,331
     - 839,470
     - Clean sign-off with decap and the new clock trees
   * - release bars on the clean build
     - c65dc73
     - ``signoff run --release``
     - +0.892
     - 0
     - +0.239 (fast +0.067)
     - not judged
     - 0 (kit deck clean, extra rules left out)
     - 43,331
     - 839,470
     - Release 1.0
   * - wrapper and twiddle gating, release 1.0 trees, sign-off groups
     - c83a6d8
     - routed, GDS, sign-off timing, logic and power groups
     - +0.673
     - 0
     - +0.200 (fast +0.081)
     - not judged
     - not judged
     - not read
     - not read
     - Power recovery
   * - FFT register files in a generate block
     - c83a6d8 with stages 3 to 5 changed
     - routed, GDS, sign-off groups
     - +0.655
     - 0
     - fast +0.061
     - not judged
     - 0
     - not read
     - 864,040
     - Power recovery
   * - FFT register files as a packed vector, mended trees
     - 991c7ca
     - routed, GDS, sign-off groups, power
     - +0.810
     - 0
     - +0.213 (fast +0.049)
     - not judged
     - 0
     - 45,537
     - 848,569
     - Power recovery
   * - power changes, sign-off recorded
     - bb4b31d
     - whole sign-off, recorded
     - +0.810
     - 0
     - +0.213 (fast +0.049)
     - not judged
     - 0 (kit deck clean)
     - 45,537
     - 848,569
     - Power recovery
   * - clean sign-off from a fresh clone
     - d8e1639
     - rebuilt from synthesis, whole sign-off, own checks
     - +0.810
     - 0
     - +0.213 (fast +0.049)
     - not judged
     - 0 (kit deck clean)
     - 45,537
     - 848,569
     - Release 1.1
   * - release bars on the clean build
     - d8e1639
     - ``signoff run --release``
     - +0.810
     - 0
     - +0.213 (fast +0.049)
     - not judged
     - 0 (kit deck clean, extra rules left out)
     - 45,537
     - 848,569
     - Release 1.1
   * - offset ECO, first layout
     - 4ee4a20
     - ECO on release 1.1, routed, GDS
     - +0.307 (stage's extraction)
     - 0
     - +0.244 (fast +0.086)
     - not judged
     - 0
     - 45,996
     - 854,593
     - Field-strength offset ECO
   * - offset ECO, logic checks
     - 6a4b871
     - sign-off equiv, rtl, frozen
     - not run
     - not run
     - not run
     - not judged
     - not run
     - 46,014
     - 855,178
     - Field-strength offset ECO
   * - offset ECO, first release build from a fresh clone
     - 7150173
     - both configurations signed off, own clock-slew check failed
     - +0.718
     - 0
     - +0.209 (fast +0.046)
     - not judged
     - 0 (kit deck clean)
     - 45,993
     - 854,889
     - Field-strength offset ECO
   * - offset ECO, clock leaves that drive flops alone
     - badb7fc
     - sign-off slack, clocks, electrical, frozen on the working build
     - +0.709
     - 0
     - fast +0.048
     - not judged
     - not run
     - 45,998
     - 854,936
     - Field-strength offset ECO
   * - release 1.2 from a fresh clone
     - 4fcd729
     - release 1.1 rebuilt and signed off, ECO, whole sign-off of both, own checks
     - +0.709
     - 0
     - +0.219 (fast +0.048)
     - not judged
     - 0 (kit deck clean)
     - 45,998
     - 854,936
     - Release 1.2
   * - release bars on the release 1.2 build
     - 4fcd729
     - ``signoff run signoff/nyanza_pfb_eco.toml --release``
     - +0.709
     - 0
     - +0.219 (fast +0.048)
     - not judged
     - 0 (kit deck clean, extra rules left out)
     - 45,998
     - 854,936
     - Release 1.2
   * - spare cells, first build
     - 31704c5
     - routed, GDS, own checks, sign-off slack, electrical, placement, routing, clocks, power
     - +0.715
     - 0
     - +0.240 (fast +0.067)
     - 17 gcell edges
     - 0
     - 47,880
     - 873,770
     - Spare cells
   * - spare cells, pins of the committed pin order
     - e3c560a
     - routed, GDS, own checks, sign-off slack, electrical, placement, routing, clocks, power
     - +0.503
     - 0
     - +0.223 (fast +0.076)
     - 17 gcell edges
     - 0
     - 47,404
     - 872,679
     - Spare cells
   * - same flow without the spare stage, for comparison
     - 4bfeee5 with e3c560a and bc1476f
     - routed, ECO stage
     - +0.668 (flow)
     - 0
     - +0.228 (fast +0.087, flow)
     - 0
     - 0
     - 46,297
     - 859,701
     - Spare cells
   * - spare cells, clock trunks split
     - bc1476f
     - routed, GDS, own checks, sign-off slack, electrical, placement, routing, clocks, power
     - +0.808
     - 0
     - +0.225 (fast +0.062)
     - 0
     - 0
     - 46,995
     - 870,734
     - Spare cells
   * - folded RTL, no spares, before the routed trim (sign-off skew 0.299 ns)
     - ea4dded
     - routed, GDS, sign-off slack, clocks, electrical, power
     - +0.687
     - 0
     - +0.216 (fast +0.047)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ECO-ready base
   * - routed trim on OpenROAD's extraction, no spares (skew 0.181 ns)
     - 8b29ec0
     - routed, GDS, sign-off slack, clocks, electrical, power
     - +0.581
     - 0
     - +0.129 (fast +0.063)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ECO-ready base
   * - spares with the routed mend and trim (skew 0.184 ns, 79 trim buffers)
     - 63bea89
     - routed, GDS, sign-off slack, clocks, electrical, power; then the whole sign-off without ``--record``
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - 22 gcell edges
     - 0
     - not recorded
     - 871,780
     - ECO-ready base
   * - trim refusing a widening delay (skew 0.188 ns, one raise)
     - 564dd15
     - routed, GDS, sign-off slack, clocks, electrical, power
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - 22 gcell edges
     - 0
     - same layout as release 1.3
     - same layout as release 1.3
     - ECO-ready base
   * - release 1.3, clean ``make signoff SIGNOFF_FLAGS=--record``
     - 1e82997
     - routed, GDS, views, whole sign-off, views check, own checks
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - 22 gcell edges
     - 0
     - 46,940
     - 871,059
     - Release 1.3
   * - release 1.3, ``signoff run signoff/nyanza_pfb.toml --release``
     - 1e82997
     - release bars on the clean build
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - 22 gcell edges
     - 0
     - 46,940
     - 871,059
     - Release 1.3
   * - metal-only ECO, first map, sign-off probe (frozen, equiv, slack, clocks, electrical)
     - 69b3f6f
     - ECO routed, GDS
     - +0.671
     - 0
     - +0.223 (fast +0.031)
     - incremental, none
     - 0
     - 46,940
     - 871,059
     - Metal-only ECO
   * - metal-only ECO, every source read back to registers, sign-off probe and review
     - 5f33754
     - ECO routed, GDS
     - +0.671
     - 0
     - +0.223 (fast +0.030)
     - incremental, none
     - 0
     - 46,940
     - 871,059
     - Metal-only ECO
   * - metal-only ECO, ties kept, status flop on leaf 59, sign-off probe
     - 0f5d16b
     - ECO routed, GDS
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - incremental, none
     - 0
     - 46,940
     - 871,059
     - Metal-only ECO
   * - release 1.4, clean ``make signoff SIGNOFF_FLAGS=--record`` (base and ECO)
     - d81e739
     - base routed and signed off, ECO routed, both configurations signed off, views, own checks, GDS XOR
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - base 22 gcell edges; ECO incremental, none
     - 0
     - 46,940
     - 871,059
     - Release 1.4
   * - release 1.4, ``signoff run signoff/nyanza_pfb_eco.toml --release``
     - d81e739
     - release bars on the clean build
     - +0.671
     - 0
     - +0.223 (fast +0.044)
     - incremental, none
     - 0
     - 46,940
     - 871,059
     - Release 1.4
   * - first flow at 160 MHz, sign-off ``--only timing`` at 160 MHz (so_fast1)
     - 6cb526a
     - routed, GDS
     - -0.015
     - -0.123
     - +0.234 (fast +0.074)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - Fast grade timing
   * - SRAM clock plan at the tree stage, sign-off ``--only timing`` at 160 MHz (so_fast4)
     - b6982b1
     - routed, GDS
     - +0.083
     - 0
     - +0.186 (fast +0.077)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - Fast grade timing
   * - SRAM climb in the mend plan, SRAM hold pads, port drivers, at 160 MHz (so_fast13)
     - e4d5d2b
     - routed, GDS
     - +0.182
     - 0
     - +0.315 (fast +0.088)
     - not recorded
     - 0
     - 47,630
     - not recorded
     - Fast grade timing
   * - spare clock leaves, trim raises, hclk root buffer, at 160 MHz (so_fast21)
     - 6965c4d
     - routed, GDS
     - +0.166
     - 0
     - +0.313 (fast +0.097)
     - 18 before rerouting, none after
     - 0
     - 47,723
     - 873,389
     - Fast grade timing
   * - release 2.0, clean ``make signoff SIGNOFF_FLAGS=--record`` (both grades; fast grade's setup at 160 MHz)
     - 52abf92
     - routed, both grades signed off, views, reference check, own checks, port comparison
     - +1.018 (fast grade +0.166)
     - 0
     - +0.313 (fast +0.097)
     - none after rerouting
     - 0
     - 47,723
     - 873,389
     - Release 2.0
   * - release 2.0, ``signoff run signoff/nyanza_pfb.toml --release``
     - 52abf92
     - release bars on the clean build
     - +1.018
     - 0
     - +0.313 (fast +0.097)
     - none after rerouting
     - 0
     - 47,723
     - 873,389
     - Release 2.0
   * - release 2.0, ``signoff run signoff/nyanza_pfb_fast.toml --release``
     - 52abf92
     - release bars on the clean build
     - +0.166
     - 0
     - +0.313 (fast +0.097)
     - none after rerouting
     - 0
     - 47,723
     - 873,389
     - Release 2.0
   * - static IR drop, trial 1: inner straps in the grid stage
     - 5d188fb and ``trial_1_grid_stage.patch``
     - routed, GDS
     - +0.936 (fast grade +0.084)
     - 0
     - +0.279 (fast +0.082)
     - none after rerouting
     - 0
     - 48,067
     - 875,555
     - Static IR drop
   * - static IR drop, trial 2: inner straps after the clock tree
     - 5d188fb and ``trial_2_after_tree.patch``
     - routed, GDS
     - +0.978 (fast grade +0.126)
     - 0
     - +0.252 (fast +0.062)
     - none after rerouting
     - 0
     - 47,318
     - 870,914
     - Static IR drop
   * - static IR drop, trial 3: inner straps on the routed block
     - 5d188fb and ``trial_3_routed.patch``
     - routed, GDS
     - +1.002 (fast grade +0.150)
     - 0
     - +0.314 (fast +0.096)
     - none after rerouting
     - 0
     - 47,723
     - 873,389
     - Static IR drop
   * - clock tree and grid, trial 0: the builder's tree on the clock layers
     - b849336 and ``trial_0_builder_tree.patch``
     - routed, GDS
     - passed (flow: fast grade +0.014)
     - 0
     - passed
     - 18 gcell edges
     - 0
     - not recorded
     - not recorded
     - Clock tree and grid
   * - clock tree and grid, trial 4: planned tree, buffers held
     - 84bc2bc and ``trial_4_held_buffers.patch``
     - routed, GDS
     - passed in both grades
     - 0
     - passed
     - none
     - 0
     - not recorded
     - not recorded
     - Clock tree and grid
   * - clock tree and grid, trial 6: second mend, raise over 0.16 ns
     - 84bc2bc and ``trial_6_second_mend.patch``
     - routed, GDS
     - +1.008 (fast grade +0.156)
     - 0
     - +0.316 (fast +0.094)
     - none
     - 0
     - not recorded
     - not recorded
     - Clock tree and grid
   * - clock tree and grid, trial 7: gates at their registers
     - 84bc2bc and ``trial_7_gates_placed.patch``
     - routed, GDS
     - +1.074 (fast grade +0.222)
     - 0
     - +0.294 (fast +0.103)
     - none
     - 0
     - 48,504
     - 885,249
     - Clock tree and grid
   * - clock tree and grid, trial 8: raise over 0.14 ns, the release flow
     - 84bc2bc
     - routed, GDS
     - +1.059 (fast grade +0.206)
     - 0
     - +0.292 (fast +0.107)
     - none
     - 0
     - 48,511
     - 885,333
     - Clock tree and grid
   * - release 2.1, clean ``make signoff SIGNOFF_FLAGS=--record`` (both grades; fast grade's setup at 160 MHz)
     - 5014ffc
     - routed, GDS, views, sign-off of both grades
     - +1.059 (fast grade +0.206)
     - 0
     - +0.292 (fast +0.103)
     - none after rerouting
     - 0
     - 48,511
     - 885,333
     - Release 2.1
   * - release 2.1, ``signoff run signoff/nyanza_pfb.toml --release``
     - 5014ffc
     - release bars on the clean build
     - +1.059
     - 0
     - +0.292 (fast +0.103)
     - none after rerouting
     - 0
     - 48,511
     - 885,333
     - Release 2.1
   * - release 2.1, ``signoff run signoff/nyanza_pfb_fast.toml --release``
     - 5014ffc
     - release bars on the clean build
     - +0.206
     - 0
     - +0.292 (fast +0.103)
     - none after rerouting
     - 0
     - 48,511
     - 885,333
     - Release 2.1
   * - stage estimates, full-size build without the clock wire value
     - 2e0f964
     - timing ECO
     - +0.092 (fast grade)
     - 0
     - +0.277 (fast +0.090)
     - 1 edge, free tracks
     - 0
     - 47,893
     - 879,518
     - Stage estimates
   * - compact, 2,297,208 um2, pins on the die edge
     - 1d8ab97
     - timing ECO, sign-off timing
     - +0.875 (sign-off +0.969)
     - 0
     - +0.287 (fast +0.108)
     - 22 edges, free tracks
     - 0
     - 48,156
     - 876,945
     - Compact outline
   * - compact, 2,297,208 um2, pins inside the die
     - 952cce1
     - timing ECO
     - 0.000 (routed -0.014)
     - 0
     - +0.312 (fast +0.109)
     - 19 edges, free tracks
     - 0
     - 48,285
     - 878,525
     - Compact outline
   * - compact, 2,168,839 um2, 4.8 um gap
     - 952cce1 with the smaller outline
     - timing ECO, sign-off timing
     - +0.575 (sign-off +0.643, 8 slew failures)
     - 0
     - +0.313 (fast +0.109)
     - 22 edges, free tracks
     - 0
     - 48,077
     - 873,501
     - Compact outline
   * - compact, 2,168,839 um2, gaps closed
     - f2abc47 without the channel
     - global route, stopped on a 0.202 ns tree pin
     -
     -
     -
     -
     -
     -
     -
     - Compact outline
   * - compact, 2,168,839 um2, 20.16 um channel
     - f2abc47
     - timing ECO, sign-off timing
     - +0.584 (sign-off +0.637)
     - 0
     - +0.319 (fast +0.112)
     - 76 edges, free tracks
     - 0
     - 48,948
     - 880,918
     - Compact outline
   * - full-size, gaps closed
     - f2abc47
     - timing ECO, sign-off timing
     - +0.013 (fast grade, sign-off +0.067)
     - 0
     - +0.277 (fast +0.107)
     - 5 edges, free tracks
     - 0
     - 48,189
     - 883,001
     - Compact outline
   * - release 3.0, ``make signoff SIGNOFF_FLAGS=--record``, full-size
     - 63f36f9
     - full sign-off of both grades
     - +0.919 (fast grade +0.067)
     - 0
     - +0.270 (fast +0.105)
     - none after rerouting
     - 0
     - 48,189
     - 883,001
     - Release 3.0
   * - release 3.0, ``make signoff SIGNOFF_FLAGS=--record``, compact
     - 63f36f9
     - full sign-off
     - +0.637
     - 0
     - +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Release 3.0
   * - release 3.0, ``signoff run signoff/nyanza_pfb.toml --release``
     - 63f36f9
     - release bars on the clean build
     - +0.919
     - 0
     - +0.270 (fast +0.105)
     - none after rerouting
     - 0
     - 48,189
     - 883,001
     - Release 3.0
   * - release 3.0, ``signoff run signoff/nyanza_pfb_fast.toml --release``
     - 63f36f9
     - release bars on the clean build
     - +0.067
     - 0
     - +0.270 (fast +0.105)
     - none after rerouting
     - 0
     - 48,189
     - 883,001
     - Release 3.0
   * - release 3.0, ``signoff run signoff/nyanza_pfb_compact.toml --release``
     - 63f36f9
     - release bars on the clean build
     - +0.637
     - 0
     - +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Release 3.0
   * - clip flag ECO, first maps, both layouts
     - maps before ef72ad7, not committed
     - ECO routed, GDS; sign-off ``frozen`` and ``electrical`` failed
       (Via3 to Metal5 on six source nets, three pins at nine loads)
     - +0.013 at 160 MHz, compact +0.584 (ECO stage's extraction)
     - 0
     - +0.277 (fast +0.107), ECO stage's extraction
     - none after rerouting
     - 0
     - 48,189 / 48,948, no cell added
     - 883,001 / 880,918
     - Clip flag ECO
   * - clip flag ECO, compact, load-checked map
     - ef72ad7
     - full ECO sign-off; ``goals`` failed (two tiehi cells counted as
       added), setup +0.487 from a long reset branch
     - +0.487
     - 0
     - +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Clip flag ECO
   * - release 3.1, ``make signoff`` from a fresh clone, ECO configurations
     - eadb042
     - both ECOs routed, GDS, views; ``nyanza_pfb_eco``, ``nyanza_pfb_eco_fast``
       and ``nyanza_pfb_compact_eco`` open on mutants alone
     - +0.919 / +0.067, compact +0.637
     - 0
     - +0.270 (fast +0.105), compact +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,189 / 48,948, none added, removed, moved or resized
     - 883,001 / 880,918
     - Release 3.1
   * - release 3.1, ``signoff run signoff/nyanza_pfb_eco.toml --release``
     - eadb042
     - release bars on the clean build, failed on mutants alone
     - +0.919
     - 0
     - +0.270 (fast +0.105)
     - none after rerouting
     - 0
     - 48,189
     - 883,001
     - Release 3.1
   * - release 3.1, ``signoff run signoff/nyanza_pfb_eco_fast.toml --release``
     - eadb042
     - release bars on the clean build, failed on mutants alone
     - +0.067
     - 0
     - +0.270 (fast +0.105)
     - none after rerouting
     - 0
     - 48,189
     - 883,001
     - Release 3.1
   * - release 3.1, ``signoff run signoff/nyanza_pfb_compact_eco.toml --release``
     - eadb042
     - release bars on the clean build, failed on mutants alone
     - +0.637
     - 0
     - +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Release 3.1
   * - scan enable timed in the shift mode, ``--only timing`` on the rebuilt
       release 3.0 layouts
     - ce63b08
     - sign-off timing groups, standard and compact; slack 42 of 42
     - +0.919, compact +0.637; ``scan_en`` +21.394, compact +17.109
     - 0
     - +0.270 (fast +0.105), compact +0.313 (fast +0.047, ``scan_en``)
     - none after rerouting
     - 0
     - 48,189 / 48,948
     - 883,001 / 880,918
     - Scan enable timing
   * - false paths between the clocks through ``scan_en``, compact
     - not committed
     - sign-off ``constrained`` and ``exceptions`` failed
     - +0.637
     - 0
     - +0.313 (fast +0.110)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Scan enable timing
   * - first clean run with ``scan_en`` timed
     - 89aaa34
     - whole sign-off of the compact, three more runs stopped; ``crossings``
       failed in every run that reached it (``rst_core_n`` in the shift
       mode)
     - compact +0.637
     - 0
     - compact +0.313 (fast +0.047)
     - none after rerouting
     - 0
     - 48,948
     - 880,918
     - Release 3.2
   * - release 3.2, clean run from a fresh clone, all six configurations
     - 2a53680
     - both layouts and both ECOs routed, GDS, views; every configuration
       open on mutants alone
     - +0.919 / +0.067, compact +0.637; ``scan_en`` +21.394, compact
       +17.109
     - 0
     - +0.270 (fast +0.105), compact +0.313 (fast +0.047, ``scan_en``)
     - none after rerouting
     - 0
     - 48,189 / 48,948, none added, removed, moved or resized by the ECOs
     - 883,001 / 880,918
     - Release 3.2
