Power breakdown of release 1.1 by unit and class
=================================================

Run power_breakdown_1_1. ``make power-breakdown`` with the 1.1 layouts (the
ECO top and the bank of run clean_1_1, their sign-off netlists and
extractions) and the activity of the locked 1.1 bench: the workload run
(``+test=workload`` at a 1 ns period) and the idle run of the reset bench,
2,000 cycles after each of its three resets, with both clocks running. One
timer session a corner reads both dumps and writes the power of each of the
239,986 instances. ``signoff/checks/power_breakdown.py`` sums them by unit
and by class. Registers take their unit from their name, clock buffers and
gates from the registers below them (a buffer that feeds several units, or a
bank as well as the spine, gets a row of its own), and other cells from the
nearest register that they feed. In a bank, the registers and tree below the
root gate form the gated part, and the rest the always-on part. A register
counts as clocked when its internal power is above 10 nW. The totals are
within 0.02 mW of the idle check's in run clean_1_1 (the workload dump was
made again for this run).

=====  ==============  ===================  ======
corner idle (uW)       full load (uW)       share
=====  ==============  ===================  ======
SS             6861.2              40707.8   16.9%
TT             7375.9              50107.8   14.7%
FF             9442.0              65025.0   14.5%
=====  ==============  ===================  ======

Idle at SS, in uW, the bank rows summing the eight banks::

    == SS idle: standard-cell power in uW by unit and class (bank rows sum the 8 banks)
    unit                                         regs clocked       reg     clock     logic    leak_R    leak_L   leak_SL     total
    top logic into the banks                        0       0       0.0       0.0       0.1       5.4       3.1       0.0       8.6
    u_ahb                                          26      26       6.2       2.2       0.0       0.3       0.0       0.0       8.7
    u_arbiter                                     101     101      96.4       0.0       0.1       1.1       2.1       0.0      99.6
    u_cfg_cdc                                      45      30      23.6       0.2       0.0       0.4       0.3       0.0      24.5
    u_column0                                     324       4       3.8      15.6       0.0       2.3       1.5       0.0      23.2
    u_column1                                     324       4       3.8      87.2       0.0       2.6       1.4       0.0      95.0
    u_column2                                     324       4       3.8     100.4       0.0       3.6       1.3       0.0     109.0
    u_column3                                     324       4       3.8      94.1       0.0       2.5       1.4       0.0     101.8
    u_counters                                    133     133     132.5      22.3       0.0       1.1       2.0       0.0     158.0
    u_desc_queue                                  393     393     376.3      99.9       0.0       3.9       2.8       0.0     482.9
    u_distributor                                 363      35      33.9      17.6       0.0       2.4       1.6       0.0      55.6
    u_flush_control                                 3       3       2.9       0.0       0.0       0.1       0.9       0.0       3.8
    u_gather0                                     324     324     309.3      80.9       0.2       3.0       0.3       0.0     393.6
    u_gather1                                     324     324     309.0      54.5       0.4       3.9       0.4       0.0     368.2
    u_gather2                                     324     324     309.1      34.7       0.4       4.1       0.0       0.0     348.2
    u_gather3                                     324     324     309.2       0.0       0.2       2.6       0.0       0.0     312.1
    u_l2_port                                     326     326     311.7      42.2       0.1       1.6       0.1       0.0     355.7
    u_lane_queue                                  582     582     555.5     186.2       0.0       8.2       1.1       0.0     751.0
    u_pack                                        652      33      31.4      49.6       0.0       5.0       3.3       0.0      89.4
    u_reset_sync                                    2       2       2.1       0.0       0.0       0.0       0.0       0.0       2.1
    u_rotate                                      329       1       1.0      64.9       0.0       6.0       1.9       0.0      73.7
    u_stat_cdc                                    276     276      18.2      63.7       0.6       1.3       3.0       0.0      86.8
    u_unstripe                                    479       4       3.8     136.9       0.1       5.4       7.3       0.0     153.6
    unassigned                                      0       0       0.0       0.0       1.2      16.6      10.8       0.0      28.6
    top clock tree ahead of the bank gates          0       0       0.0      89.7       0.0       0.1       0.0       0.0      89.7
    top clock tree, shared by spine units           0       0       0.0    1345.5       0.0       0.6       0.0       0.0    1346.1
    bank always-on part                            24      24      23.1     132.4       0.1       0.3       0.8       0.0     156.7
    bank gated part                             48136       0      59.0      77.4       9.4     429.5     559.5       0.0    1134.9
    all standard cells                          54462    3281    2929.5    2797.9      12.8     513.9     607.0       0.0    6861.2
    macros                                        4806.6

Full load at SS::

    == SS workload: standard-cell power in uW by unit and class (bank rows sum the 8 banks)
    unit                                         regs clocked       reg     clock     logic    leak_R    leak_L   leak_SL     total
    top logic into the banks                        0       0       0.0       0.0     369.2       3.5       3.0       0.0     375.7
    u_ahb                                          26      26       6.2       2.2       0.1       0.3       0.0       0.0       8.8
    u_arbiter                                     101     101     101.6       0.0      23.0       1.0       1.7       0.0     127.3
    u_cfg_cdc                                      45      30      23.5       0.2       0.1       0.4       0.3       0.0      24.5
    u_column0                                     324     324     237.4      66.4     178.5       1.9       1.4       0.0     485.5
    u_column1                                     324     324     107.6     106.4     278.5       2.1       1.4       0.0     496.1
    u_column2                                     324     324     107.4     119.5     577.6       2.7       1.3       0.0     808.4
    u_column3                                     324     324     113.6     112.6     278.5       2.0       1.4       0.0     508.0
    u_counters                                    133     133     136.1      22.3       5.7       1.1       2.0       0.0     167.2
    u_desc_queue                                  393     393     371.6      99.9       6.3       3.4       2.5       0.0     483.8
    u_distributor                                 363     363     455.4     116.3      51.1       2.0       1.4       0.0     626.2
    u_flush_control                                 3       3       2.8       0.0       1.9       0.0       0.6       0.0       5.3
    u_gather0                                     324     324     370.7      80.9     180.5       2.7       0.3       0.0     635.1
    u_gather1                                     324     324     393.6      54.5     316.1       3.3       0.4       0.0     767.9
    u_gather2                                     324     324     412.6      34.7     423.8       3.2       0.0       0.0     874.3
    u_gather3                                     324     324     403.9       0.0     191.9       2.2       0.0       0.0     598.0
    u_l2_port                                     326     326     399.4      42.2      60.9       1.5       0.1       0.0     504.2
    u_lane_queue                                  582     582     627.5     186.2     502.5       5.1       0.7       0.0    1321.9
    u_pack                                        652     652     834.5     255.6     173.5       3.9       2.8       0.0    1270.2
    u_reset_sync                                    2       2       2.0       0.0       0.0       0.0       0.0       0.0       2.1
    u_rotate                                      329     329     458.3     161.2     641.8       3.8       1.6       0.0    1266.7
    u_stat_cdc                                    276     276      20.1      63.7       2.4       1.3       2.8       0.0      90.4
    u_unstripe                                    479     479     455.3     282.4     246.9       4.1       6.0       0.0     994.8
    unassigned                                      0       0       0.0       0.0     449.2      14.3      10.6       0.0     474.1
    top clock tree ahead of the bank gates          0       0       0.0      89.7       0.0       0.1       0.0       0.0      89.7
    top clock tree, shared by spine units           0       0       0.0    1345.5       0.0       0.6       0.0       0.0    1346.1
    bank always-on part                            24      24      23.5     132.4       1.2       0.3       0.8       0.0     158.3
    bank gated part                             48136   32000    9897.5   11387.3    4027.6     389.5     495.7       0.0   26197.5
    all standard cells                          54462   38311   15962.2   14761.8    8988.9     456.4     538.5       0.0   40707.8
    macros                                      107772.3

Cells by class and threshold flavour::

    == flavour mix: cells by class and threshold flavour (bank rows sum the banks)
    unit                                         register_R   register_L  register_SL      clock_R      clock_L     clock_SL      logic_R      logic_L     logic_SL
    top logic into the banks                              0            0            0            0            0            0         2975          147            0
    u_ahb                                                26            0            0            2            0            0          124            0            0
    u_arbiter                                           100            1            0            0            0            0          486          129            0
    u_cfg_cdc                                            45            0            0            0            2            0          137            9            0
    u_column0                                           324            0            0            0           40            0          554           10            0
    u_column1                                           324            0            0           17           40            0          438            1            0
    u_column2                                           324            0            0           23           37            0          793            3            0
    u_column3                                           324            0            0           20           40            0          389            1            0
    u_counters                                          116           17            0            2            0            0          344          140            0
    u_desc_queue                                        391            2            0           10            0            0         1282          141            0
    u_distributor                                       362            1            0            2           41            0          639           12            0
    u_flush_control                                       3            0            0            0            0            0           18           30            0
    u_gather0                                           324            0            0           13            0            0          613           10            0
    u_gather1                                           324            0            0           10            0            0         1162           13            0
    u_gather2                                           324            0            0            6            0            0         1166            2            0
    u_gather3                                           324            0            0            0            0            0          916            0            0
    u_l2_port                                           324            2            0            5            0            0          451            1            0
    u_lane_queue                                        582            0            0           23            0            0         2552           48            0
    u_pack                                              652            0            0            9           77            0         1406           46            0
    u_reset_sync                                          1            1            0            0            0            0            2            2            0
    u_rotate                                            325            4            0           12           41            0         2164           17            0
    u_stat_cdc                                          276            0            0           14           34            0          211          137            0
    u_unstripe                                          476            3            0           34           55            0         1758          391            0
    unassigned                                            0            0            0            0            0            0         7946          357            0
    top clock tree ahead of the bank gates                0            0            0           12            0            0            0            0            0
    top clock tree, shared by spine units                 0            0            0          226            0            0            0            0            0
    bank always-on part                                  24            0            0            8           56            0           72            8            0
    bank gated part                                   47160          976            0           24         6080            0       132192        16024            0

What the figures show
---------------------

At SS the idle draw is 6.86 mW. Three parts make nearly all of it:

- Spine registers clocked in every cycle: 3,257 of the spine's 6,302,
  drawing 2.85 mW. The gather chain (4 x 324 registers, 1.24 mW) and the L2
  output register (326, 0.31 mW) load zero in every cycle by design. The
  lane and descriptor queues (975, 0.93 mW), the counters, the arbiter and
  the crossing registers are the rest. The crossbar stages, the distributor
  and the column registers are behind synthesis' gates, and all but 81 of
  their 2,471 registers get no edge in idle.
- The top's clock tree: 1.35 mW in the buffers that feed several spine
  units, 0.09 mW in those that feed the bank pins, and 1.15 mW in the spine
  units' own leaf buffers and gates, of which 0.21 mW feeds the gather chain
  and the L2 port.
- Leakage: 1.12 mW, of which the banks' gated parts hold 0.99 mW. LVT cells
  are 11% of the banks' cells and 57% of their leakage. Per bank at SS, 2,044
  LVT logic cells leak 34.3 uW against 31.8 uW for the 17,326 RVT ones; the
  clock tree's 185 LVT buffers leak 14.5 uW, and the 582 clock gates, which
  the repair after the tree moved to LVT, 19.2 uW. A bank's always-on part
  (its clock pin's buffers and three registers) draws 20 uW.

A bank's gated part draws no dynamic power in idle (0.15 mW over eight banks),
so gating more of it would save under load only.
