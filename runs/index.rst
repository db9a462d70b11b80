Runs
====

Each row is a run that decided something, and its record is the file named in
the first column. WNS and TNS are setup at ss_100C_1v60, hold is the worst hold
slack at ff_n40C_1v95, both in ns. From run 008 on they are sign-off's, over
every mode and corner. Area is the standard-cell area in um2 without fill
(the flow's figure before run 008, which counts fill-free cells with taps). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis
     - f631dbd
     - synthesis
     - (estimate +0.13)
     - -
     - -
     - -
     - -
     - 784,098
   * - 002 first placement
     - 491369a
     - detailed placement
     - -0.875
     - -159.7
     - -
     - -
     - -
     - 1,005,292
   * - 003 trial and own clock trees
     - b445a81
     - clock tree and repair
     - +0.206
     - 0
     - -
     - -
     - -
     - 1,084,590
   * - 004 first route
     - b445a81
     - finish (scratch database)
     - -0.287
     - -7.5
     - +0.063
     - 4,511, then 0
     - 0
     - 1,109,241
   * - 005 wider north channel
     - b445a81
     - global route
     - -
     - -
     - -
     - 704
     - -
     - -
   * - 006 placement by region
     - 2d90cf1
     - clock tree and repair
     - +0.192
     - 0
     - -
     - 5,582
     - -
     - 1,095,454
   * - 007 first complete layout
     - 080d32d
     - GDS and views
     - -0.117
     - -0.779
     - +0.068
     - 0
     - 0
     - 1,150,491
   * - 008 first whole sign-off
     - 080d32d
     - sign-off
     - -0.078
     - -0.27
     - +0.048
     - 0
     - 0
     - 1,095,800
   * - 009 ECO stage and recorded sign-off
     - 0a7fe93
     - sign-off
     - +0.062
     - 0
     - +0.046
     - 0
     - 0
     - 1,096,646
   * - 010 mutants
     - 333c3a8
     - RTL checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - 011 spine-and-rib tree
     - trial scripts on run 009's placement (not kept)
     - clock tree, not routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - 012 ECO patches at their causes
     - 8e98a1c
     - ECO stage, routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - 013 inverter tree, routed
     - 7c513e5
     - clock report, routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - 014 whole sign-off of the inverter tree
     - 7c513e5
     - sign-off
     - +0.154
     - -
     - +0.133
     - -
     - -
     - -
   * - 015 gate copies of four sinks
     - 53d00b1
     - clocks check only
     - -
     - -
     - -
     - -
     - -
     - -
   * - 016 four-inverter lines (not kept)
     - 53d00b1 with a trial change
     - clock-tree stage
     - -
     - -
     - -
     - -
     - -
     - -
   * - 017 whole sign-off, recorded
     - f451a02
     - sign-off
     - +0.109
     - 0
     - +0.122
     - 0
     - 0
     - 1,106,580
   * - 018 shorter tree spans and hub delay pairs
     - a35588d
     - sign-off
     - +0.164
     - 0
     - +0.092
     - 0
     - 0
     - 1,108,761
   * - 019 release 1.0, clean clone
     - d5aec6d
     - sign-off
     - +0.164
     - 0
     - +0.092
     - 0
     - 0
     - 1,108,761
   * - 020 DAC registers later (routed skew 0.657 ns, not kept)
     - 003f085
     - clock report
     - -
     - -
     - -
     - -
     - -
     - -
   * - 021 hub load limit, trials to the finished layout
     - 003f085 with trial changes
     - clock report
     - -
     - -
     - -
     - -
     - -
     - -
   * - 022 release 1.1, clean clone, signed off
     - 933cb41
     - sign-off
     - +0.099
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 023 release 1.2, make signoff with the release bars
     - 1652a12
     - sign-off
     - +0.099
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 024 reset removal without the exception
     - e8f4cae on run 023's layout
     - removal check
     - -
     - -
     - -
     - -
     - -
     - -
   * - 025 make signoff with the reset removal check
     - 7c11ccf
     - sign-off
     - +0.099
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 026 reading of release 1.2: tree-stage figure, reset bound
     - probes on 1fa4723's layout
     - clock-tree stage
     - -28.567 (tree stage)
     - -26,783.3 (tree stage)
     - -
     - -
     - -
     - -
   * - 027 frame lead ECO, make signoff-frame-lead
     - ea7e865
     - sign-off
     - +0.100
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 028 release 1.2, make signoff with the release bars
     - fa52bdb
     - sign-off
     - +0.099
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 029 release 1.3, make signoff-frame-lead with the release bars, and CI
     - cfdd12f
     - sign-off
     - +0.100
     - 0
     - +0.132
     - 0
     - 0
     - 1,107,296
   * - 030 power analysis of release 1.3, before any change
     - run 029's outputs, script at 6ae0870
     - sign-off power
     - -
     - -
     - -
     - -
     - -
     - -
   * - 031 layouts of the folded and gated RTL, clock tree around the gates
     - ddfde4b to 5c86e42
     - finished layout (flow's timing)
     - +0.017 (flow)
     - 0
     - +0.129 (flow)
     - 0
     - -
     - 1,182,118 (flow)
   * - 032 whole sign-off of the gated layout, figures recorded
     - 0233585
     - sign-off
     - +0.040
     - 0
     - +0.136
     - 0
     - 0
     - 1,127,146
   * - 033 release 2.0, make signoff with the release bars, and CI
     - b792877
     - sign-off
     - +0.040
     - 0
     - +0.136
     - 0
     - 0
     - 1,127,146
   * - 034 main after release 2.0 on a replaced machine, release bars, and CI
     - 6cfd65c
     - sign-off
     - +0.040
     - 0
     - +0.136
     - 0
     - 0
     - 1,127,146
   * - 035 trial at 9.09 ns
     - 31adaca
     - tree stage (estimate)
     - +0.211
     - 0
     - -
     - -
     - -
     - (placed) 1,154,610
   * - 036 layouts at 9.09 ns
     - 740feab
     - sign-off (100 MHz full, 110 MHz slack and clocks)
     - +0.132 (100 MHz), -0.188 (110 MHz)
     - -5.349 (110 MHz)
     - +0.125
     - 0
     - 0
     - 1,137,240
   * - 037 DAC pairs at their pins, record runs of release 3.0
     - 788a3bb
     - sign-off (110 MHz full, 100 MHz eleven checks)
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,142,042
   * - 038 release 3.0, make signoff with the release bars, and CI (sign-off log lost)
     - f8232b2
     - sign-off (both configurations), from notes
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,142,042
   * - 039 release 3.0 again on a replaced machine, release bars, and CI
     - f8232b2
     - sign-off (both configurations)
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,142,042
   * - 040 unit tests for two surviving mutants, and CI
     - fe02859
     - unit benches and CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - 041 status ECO on release 3.0: plan, trials, the ECO stage, record runs and CI
     - 6243fd9
     - ECO routed, sign-off groups with figures (both configurations)
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,155,000
   * - 042 release 3.1, make signoff with the release bars from a clean clone
     - 6243fd9
     - sign-off (four configurations)
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,155,000
   * - 043 the room behind the spare-reach miss: a survey of release 3.0's layout, and CI
     - 6fcd654
     - project check on release 3.1's layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - 044 the slip ECO: a metal-only change on release 3.1's spare cells, its sign-off and CI
     - 60b6b32
     - sign-off (two configurations)
     - +0.133 (100 MHz), -0.187 (110 MHz)
     - -14.05 (110 MHz)
     - +0.118
     - 0
     - 0
     - 1,155,000
   * - 045 listed misses: the slack gate, spare reach, floorplan check and make signoff cover only a row's own miss
     - 4ff15fd
     - routing (flow's timing of the release 3.0 layout)
     - -0.209 (flow, 110 MHz)
     - -15.60 (flow, 110 MHz)
     - +0.068 (flow)
     - 0
     - 0
     - 1,155,000
