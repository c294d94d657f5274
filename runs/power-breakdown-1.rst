Power breakdown of the virus and the sustained workload
=======================================================

Run power-breakdown-1 splits the standard-cell power of sign-off runs signoff-4 (the power virus) and signoff-4w (the sustained workload), both on layout final-5, by class of cell, by unit and by register group. The aim is to find why the virus draws only 1.15 times the workload's cell power, against the 1.3 that the power-virus sign-off asks for, and which changes could close the gap. The inputs are the power check's per-instance tables and the pin activity of both runs, and the final-5 netlist for the clock tree. A stimulus check and the enable counts below come from RTL simulations of the virus and workload tests at commit f700b0a, whose RTL, testbench and cases are those that final-5 was built from (commit e577665), with a throwaway monitor in a scratch build.

Every table of the section Where the power goes is written by scripts/power_breakdown.py, with this command::

   python3 scripts/power_breakdown.py \
     build/signoff/pag-virus/power/instances.tsv build/signoff/pag-workload/power/instances.tsv \
     --activity build/signoff/pag-virus/activity/activity.tcl build/signoff/pag-workload/activity/activity.tcl \
     --netlist build/flow/6_final.v --groups 20 \
     --select 'channel FIFO=u_chan\[\*\]\.u_port\.fifo_(word|last).*' \
     --select 'status queue=u_cfg\.(store|entry_word|out_data)\[\*\]' \
     --select 'sequencer queues=u_seq\.(u_chan\[\*\]\.(q_data|cq_data)|tag|ident)\[\*\]' \
     --select 'tracker results=u_tracker\.u_group\[\*\]\.r_\w+(\[\*\])?' \
     --select 'bank control=u_bank\[\*\]\.u_sbuf\.(ram_ce|ram_we|ram_addr|rd_stage\d|cmp_stage\d|ebit_stage\d|err_q|bist_mode)(\[\*\])?' \
     --select 'descriptor write=u_desc\.pend_(data|entry)\[\*\]' \
     --select 'intake header=u_(host|readback)\.head\[\*\]' \
     --select 'channel identity=u_chan\[\*\]\.u_port\.id_(head|next)\[\*\]' \
     --select 'sequencer identity=u_seq\.u_chan\[\*\]\.(id_\w+|cur_last|cur_slot)(\[\*\])?' \
     --select 'intake pin=u_(host|readback)\.pin_data\[\*\]' \
     --select 'intake CRC=u_(host|readback)\.crc\[\*\]'

Where the power goes
--------------------

The macros are left out throughout. The clock-tree buffers are the cells named by the tree builder (clkbuf_*) and by the clock-tree stage itself (clk_root* at the root, sram_clkbuf* in front of each SRAM clock pin). Tracing the clock nets of the netlist from clk and tck through buffers and clock gates finds exactly these 1,601 buffers and the 89 clock gates, and no other cell. Hold buffers are the hold* cells of hold repair, and repair buffers the buffers and inverters that repair and port buffering placed on data nets (rebuffer*, load_slew*, input*, output*). Everything else that is not a register or a clock gate counts as logic.

.. list-table:: Standard-cell power by class
   :header-rows: 1

   * - class
     - cells
     - virus dynamic (mW)
     - workload dynamic (mW)
     - difference (mW)
     - virus leakage (mW)
     - workload leakage (mW)
   * - clock-tree buffers
     - 1,601
     - 9.261
     - 9.281
     - -0.020
     - 0.042
     - 0.042
   * - clock gates
     - 89
     - 0.157
     - 0.156
     - 0.001
     - 0.005
     - 0.005
   * - registers
     - 19,344
     - 15.995
     - 14.448
     - 1.547
     - 0.019
     - 0.019
   * - logic
     - 50,297
     - 6.115
     - 5.185
     - 0.931
     - 0.048
     - 0.048
   * - hold buffers
     - 7,114
     - 0.527
     - 0.293
     - 0.234
     - 0.000
     - 0.000
   * - repair buffers
     - 9,527
     - 6.856
     - 4.492
     - 2.364
     - 0.029
     - 0.029
   * - all standard cells
     - 87,972
     - 38.912
     - 33.854
     - 5.058
     - 0.142
     - 0.142

Standard cells in all: 39.054 mW under the virus, 33.996 mW under the workload, ratio 1.149.

The tables agree with the sign-off's own figures. The tree and the gates give its clock power of 9.46 mW, the registers its 16.01 mW of sequential power, and logic with hold and repair buffers its 13.58 mW of combinational power. Its leakage figure of 3.49 mW is nearly all the macros' (3.35 mW), since the standard cells leak only 0.142 mW in both runs. The virus draws 5.06 mW more than the workload. Of that, 2.36 mW is in the repair buffers on the wide data nets, 1.55 mW in the registers and 0.93 mW in logic. The tree draws the same in both runs, because the same clocks run.

.. list-table:: Standard-cell power by unit, the largest 20 under the virus
   :header-rows: 1

   * - unit
     - cells
     - virus (mW)
     - workload (mW)
     - difference (mW)
     - registers, virus (mW)
     - registers, workload (mW)
   * - clock-tree buffers
     - 1,601
     - 9.303
     - 9.323
     - -0.020
     - 0.000
     - 0.000
   * - repair buffers
     - 9,527
     - 6.885
     - 4.521
     - 2.364
     - 0.000
     - 0.000
   * - u_rd_xbar
     - 5,409
     - 2.628
     - 2.187
     - 0.441
     - 1.711
     - 1.236
   * - u_wr_xbar
     - 2,202
     - 1.633
     - 0.918
     - 0.715
     - 0.930
     - 0.567
   * - u_cfg
     - 2,762
     - 1.626
     - 1.614
     - 0.012
     - 1.605
     - 1.592
   * - u_chan[3]
     - 1,912
     - 1.540
     - 1.550
     - -0.010
     - 1.153
     - 1.179
   * - u_chan[0]
     - 1,817
     - 1.530
     - 1.569
     - -0.040
     - 1.175
     - 1.216
   * - top level
     - 3,520
     - 1.524
     - 1.087
     - 0.438
     - 0.000
     - 0.000
   * - u_chan[2]
     - 1,916
     - 1.512
     - 1.529
     - -0.017
     - 1.145
     - 1.174
   * - u_seq
     - 3,178
     - 1.509
     - 1.509
     - -0.000
     - 1.452
     - 1.451
   * - u_chan[1]
     - 1,859
     - 1.488
     - 1.505
     - -0.017
     - 1.135
     - 1.163
   * - u_readback
     - 1,906
     - 1.339
     - 1.044
     - 0.295
     - 0.833
     - 0.687
   * - u_host
     - 1,837
     - 1.304
     - 1.489
     - -0.185
     - 0.830
     - 0.785
   * - u_tracker
     - 21,257
     - 0.939
     - 0.902
     - 0.037
     - 0.889
     - 0.859
   * - u_desc
     - 1,575
     - 0.536
     - 0.533
     - 0.002
     - 0.532
     - 0.530
   * - hold buffers
     - 7,114
     - 0.527
     - 0.293
     - 0.234
     - 0.000
     - 0.000
   * - u_bank[4]
     - 718
     - 0.141
     - 0.094
     - 0.046
     - 0.107
     - 0.075
   * - u_bank[0]
     - 717
     - 0.138
     - 0.108
     - 0.031
     - 0.112
     - 0.089
   * - u_bank[7]
     - 715
     - 0.136
     - 0.092
     - 0.044
     - 0.106
     - 0.075
   * - u_bank[5]
     - 726
     - 0.135
     - 0.091
     - 0.044
     - 0.105
     - 0.074
   * - 25 other units
     - 15,704
     - 2.681
     - 2.038
     - 0.643
     - 2.192
     - 1.714

The host intake (u_host) draws less under the virus than under the workload, because the workload's host stream carries the traffic of three channels. It takes a beat in 70.5% of cycles under the workload and in 46.0% under the virus, and the read-back stream in 23.5% and 46.0% (RTL runs of power-breakdown-1, below).

The tree splits into its ungated trunk, the subtrees behind the existing clock gates, and the SRAM clock buffers:

.. list-table:: Clock-tree buffers by part of the tree
   :header-rows: 1

   * - part
     - buffers
     - virus (mW)
     - workload (mW)
   * - ungated trunk, leaves
     - 455
     - 4.029
     - 4.029
   * - ungated trunk, upper levels
     - 129
     - 1.745
     - 1.745
   * - behind the gates of u_chan, leaves
     - 117
     - 1.586
     - 1.616
   * - SRAM clock buffers
     - 26
     - 0.733
     - 0.733
   * - behind the gates of u_chan, upper levels
     - 22
     - 0.424
     - 0.432
   * - behind the gates of u_rd_xbar, leaves
     - 116
     - 0.220
     - 0.222
   * - behind the gates of u_bank, leaves
     - 318
     - 0.183
     - 0.174
   * - behind the gates of u_wr_xbar, leaves
     - 58
     - 0.104
     - 0.104
   * - behind the gates of u_rd_xbar, upper levels
     - 45
     - 0.100
     - 0.100
   * - root
     - 2
     - 0.072
     - 0.072
   * - behind the gates of u_wr_xbar, upper levels
     - 17
     - 0.039
     - 0.039
   * - behind the gates of u_bank, upper levels
     - 53
     - 0.027
     - 0.026
   * - behind the gates of u_tracker, leaves
     - 162
     - 0.024
     - 0.016
   * - test clock tree
     - 13
     - 0.009
     - 0.009
   * - behind the gates of u_tracker, upper levels
     - 31
     - 0.004
     - 0.003
   * - behind the gates of u_desc, leaves
     - 22
     - 0.002
     - 0.001
   * - behind the gates of u_mbist, leaves
     - 9
     - 0.001
     - 0.001
   * - behind the gates of u_desc, upper levels
     - 4
     - 0.000
     - 0.000
   * - behind the gates of u_mbist, upper levels
     - 2
     - 0.000
     - 0.000

The subtrees behind the channel ports' gates (u_chan) draw 2.0 mW, because those gates are open in 92% (virus) and 94% (workload) of cycles.

Registers
~~~~~~~~~

The power check reports one internal power for each register, so the clock pin's share is estimated from the pin activity. A register whose output changes on fewer than one clock edge in a thousand is holding its value, and all of its internal power is taken as clock-pin power. For the others, the clock rate is multiplied by the median energy per clock transition of holding registers of the same cell on the same clock. That energy is 0.605 fJ for SDFHx1 at RVT, 0.626 fJ at LVT and 0.701 fJ at SLVT. The rest of a register's power is counted as data. The leaf clock buffers of a register are its share of the power of the tree buffers that drive its clock pin, split evenly over their sinks. The estimate is good to a few percent for a group, because the Liberty's clock-pin power depends on the register's state.

.. list-table:: Register power split into clock pins and data
   :header-rows: 1

   * - run
     - registers
     - clock pins (mW)
     - data (mW)
     - leaf clock buffers (mW)
   * - virus
     - 19,344
     - 11.844
     - 4.170
     - 5.336
   * - workload
     - 19,344
     - 11.944
     - 2.523
     - 5.350

.. list-table:: Register groups with the most clock power under the virus, the largest 20
   :header-rows: 1

   * - register group
     - flops
     - clocked (V / W)
     - changed (V / W)
     - clock pins (V / W, uW)
     - data (V / W, uW)
     - leaf buffers (V / W, uW)
   * - ``u_chan[*].u_port.fifo_word[*][*]``
     - 2,048
     - 0.919 / 0.937
     - 0.000 / 0.029
     - 2978 / 3109
     - 2 / 83
     - 1244 / 1268
   * - ``u_cfg.store[*]``
     - 512
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 875 / 867
     - 0 / 0
     - 379 / 379
   * - ``u_seq.u_chan[*].q_data[*]``
     - 328
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 547 / 545
     - 0 / 0
     - 247 / 247
   * - ``u_desc.pend_data[*]``
     - 256
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 437 / 437
     - 0 / 0
     - 185 / 185
   * - ``u_tracker.u_group[*].r_entry[*]``
     - 224
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 384 / 384
     - 0 / 0
     - 180 / 180
   * - ``u_bank[*].u_sbuf.ram_addr[*]``
     - 192
     - 1.000 / 1.000
     - 0.019 / 0.019
     - 320 / 321
     - 8 / 9
     - 172 / 172
   * - ``u_cfg.entry_word[*]``
     - 192
     - 1.000 / 1.000
     - 0.017 / 0.014
     - 326 / 325
     - 14 / 13
     - 139 / 139
   * - ``u_rd_xbar.g_chan[*].word_q[*]``
     - 512
     - 0.235 / 0.237
     - 0.228 / 0.117
     - 205 / 207
     - 595 / 333
     - 122 / 123
   * - ``u_bank[*].u_sbuf.out_data[*]``
     - 3,072
     - 0.045 / 0.042
     - 0.038 / 0.019
     - 235 / 223
     - 550 / 278
     - 92 / 87
   * - ``u_bank[*].u_sbuf.ram_wdata[*]``
     - 3,072
     - 0.045 / 0.042
     - 0.041 / 0.021
     - 235 / 222
     - 592 / 293
     - 91 / 87
   * - ``u_readback.pin_data[*]``
     - 128
     - 1.000 / 1.000
     - 0.521 / 0.192
     - 227 / 227
     - 204 / 68
     - 93 / 93
   * - ``u_host.pin_data[*]``
     - 128
     - 1.000 / 1.000
     - 0.521 / 0.396
     - 226 / 226
     - 197 / 144
     - 93 / 93
   * - ``u_cfg.out_data[*]``
     - 128
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 220 / 219
     - 0 / 0
     - 97 / 97
   * - ``u_host.head[*]``
     - 128
     - 1.000 / 1.000
     - 0.063 / 0.032
     - 219 / 219
     - 16 / 8
     - 95 / 95
   * - ``u_readback.head[*]``
     - 128
     - 1.000 / 1.000
     - 0.063 / 0.071
     - 220 / 220
     - 17 / 19
     - 93 / 93
   * - ``u_chan[*].u_port.id_head[*]``
     - 128
     - 0.919 / 0.937
     - 0.000 / 0.000
     - 223 / 227
     - 2 / 2
     - 88 / 90
   * - ``u_rd_xbar.g_slot[*].word_q[*]``
     - 768
     - 0.159 / 0.159
     - 0.152 / 0.078
     - 210 / 210
     - 510 / 292
     - 98 / 99
   * - ``u_wr_xbar.g_slot[*].data_q[*]``
     - 768
     - 0.159 / 0.159
     - 0.155 / 0.079
     - 209 / 209
     - 687 / 324
     - 97 / 97
   * - ``u_chan[*].u_port.crc[*]``
     - 128
     - 0.919 / 0.937
     - 0.456 / 0.466
     - 222 / 231
     - 196 / 196
     - 81 / 83
   * - ``u_seq.u_chan[*].cq_data[*]``
     - 120
     - 1.000 / 1.000
     - 0.000 / 0.000
     - 206 / 206
     - 0 / 0
     - 89 / 89

.. list-table:: Selected register groups
   :header-rows: 1

   * - selection
     - flops
     - clocked (V / W)
     - clock pins (V / W, mW)
     - leaf buffers (V / W, mW)
   * - channel FIFO
     - 2,064
     - 0.919 / 0.937
     - 3.003 / 3.135
     - 1.255 / 1.279
   * - status queue
     - 832
     - 1.000 / 1.000
     - 1.421 / 1.411
     - 0.615 / 0.615
   * - sequencer queues
     - 507
     - 1.000 / 1.000
     - 0.852 / 0.850
     - 0.378 / 0.378
   * - tracker results
     - 432
     - 1.000 / 1.000
     - 0.747 / 0.747
     - 0.361 / 0.361
   * - bank control
     - 504
     - 1.000 / 1.000
     - 0.860 / 0.861
     - 0.502 / 0.502
   * - descriptor write
     - 270
     - 1.000 / 1.000
     - 0.460 / 0.460
     - 0.195 / 0.195
   * - intake header
     - 256
     - 1.000 / 1.000
     - 0.439 / 0.439
     - 0.188 / 0.188
   * - channel identity
     - 256
     - 0.919 / 0.937
     - 0.419 / 0.427
     - 0.166 / 0.170
   * - sequencer identity
     - 176
     - 1.000 / 1.000
     - 0.296 / 0.296
     - 0.133 / 0.133
   * - intake pin
     - 256
     - 1.000 / 1.000
     - 0.453 / 0.453
     - 0.187 / 0.187
   * - intake CRC
     - 64
     - 1.000 / 1.000
     - 0.117 / 0.117
     - 0.055 / 0.055

Clock pins take 11.84 mW of the registers' 16.01 mW under the virus and 11.94 of 14.47 mW under the workload, nearly the same in both runs. The data part is 4.17 mW under the virus against 2.52 mW under the workload. In the largest group, the channel ports' FIFO words, the data part is almost nil under the virus, because the virus's words alternate between a pattern and its complement and the four FIFO entries are filled in turn, so each entry receives the same word throughout a plane-page.

Clocked and changed are the shares of cycles in which a register of the group sees a clock edge and in which its output changes, as averages over the group. Twelve of the twenty groups are clocked in 92% of cycles or more and change in fewer than 7%: the channel ports' FIFO words and identity queue, the status queue of u_cfg (its store, entry words and output words), the sequencer's plane-page and completion queues, the descriptor's pending write, the tracker's result entries, the bank address registers and the intake header registers. Their clock is what both runs share.


Virus stimulus
--------------

test_virus runs the virus case (refmodel gen_cases virus(): 24 plane-pages, host stream to dies 0, 1, 4 and 5, read-back stream to dies 8 and 12, with the inverted pattern) and opens its window of 20,000 cycles at the first beat on any channel, cycle 1,269 (899.7 ns, the figure virus_start_ns). The monitor checked every cycle of that window for the three conditions of the virus: both input streams valid, every channel's ready high, and every data beat of a stream the complement of that stream's previous data beat. Headers and CRC trailers are framing and cannot be inverted, so they are counted apart.

.. list-table:: Virus window, cycles 1,269 to 21,268 (power-breakdown-1)
   :header-rows: 1

   * - condition
     - host stream
     - read-back stream
   * - cycles with valid low
     - 0
     - 0
   * - cycles with ready low
     - 9,681
     - 9,680
   * - beats taken: headers, data, trailers
     - 40, 10,239, 40
     - 40, 10,240, 40
   * - data beats that are not the complement of the one before
     - 9
     - 10

The channel ready inputs were high in all 20,000 cycles on each of the four channels. The stimulus therefore meets its definition in every cycle, with one exception that follows from the pattern: the first data beat of each new plane-page (9 on the host stream, 10 on the read-back stream) takes its pattern from its own tag and is not the complement of the last beat of the plane-page before.

The ready-low cycles are the design's own backpressure, not faults of the stimulus. The monitor classed each one by the intake's state in the cycle before:

.. list-table:: Causes of ready low in the window
   :header-rows: 1

   * - cause
     - host stream
     - read-back stream
   * - waiting for a slot, all six slots owned
     - 9,551
     - 9,551
   * - waiting for a slot, the channel at its cap of two
     - 9
     - 9
   * - waiting for a slot, granted to the other stream first
     - 11
     - 10
   * - the cycle after each header
     - 40
     - 40
   * - header checks, lookup, commit and its result
     - 70
     - 70

Nearly all of it is the slot limit. The four channel ports send 32 bits a cycle each, so together they drain one 128-bit word a cycle, half of what the two streams offer. Slots free only as fast as plane-pages leave the channels, so in steady state each stream is taken in about half the cycles. The channel outputs themselves (the design's side) were valid in every window cycle on channel 0, and in all but 1, 1,050 and 1,050 on channels 2, 1 and 3. Channels 1 and 3 wait 1,044 and 1,045 cycles at the start of the window for their first plane-page, because each stream fills one plane-page at a time and serves channels 0 and 2 first. The few other cycles are gaps between plane-pages at cycles 6,409 to 6,414 and 10,510. The bench's own check of channel utilization (at least 95%) runs from each channel's first beat, so it does not see these 1,050 cycles.

The data leaves the channels as 32-bit beats {a, ~a, a, ~a}, so three of four consecutive channel beats are complements. On channels 0 and 2, 4,999 of the 20,000 beats are not, all at word boundaries. This is the most that a pattern inverted on every stream beat allows.

Both runs sit at the same throughput limit. Over the whole of each test, the RTL runs (26,950 cycles for the virus and 52,680 for the workload, as in the sign-off's activity runs) give:

.. list-table:: Throughput of both tests (power-breakdown-1, whole runs)
   :header-rows: 1

   * - figure
     - virus
     - workload
   * - cycles in which the host stream takes a beat
     - 46.0%
     - 70.5%
   * - cycles in which the read-back stream takes a beat
     - 46.0%
     - 23.5%
   * - cycles in which a channel port's clock gate is open
     - 91.9%
     - 93.7%
   * - cycles in which a channel port receives a word
     - 22.8%
     - 23.3%

The sustained workload keeps the channels as busy as the virus does. The two streams together take 0.92 beats a cycle under the virus and 0.94 under the workload. The virus can differ from the workload only in how many data bits toggle, every bit of a word against about half for random data, and its pattern leaves the channel FIFO entries still.

Shared power and candidate changes
----------------------------------

A saving s_V under the virus and s_W under the workload gives the ratio (39.054 - s_V) / (33.996 - s_W). It rises whenever s_V / s_W is below the present ratio of 1.149, so clock that both runs waste counts fully, and a saving that is larger under the workload counts more. With equal savings in both runs, 1.3 needs 17.1 mW less shared power (the record of signoff-4 gives about 15 mW, which is short). The shared power is the clock, with 9.30 mW of tree buffers, 0.16 mW of clock gates and 11.8 to 11.9 mW of register clock pins, about 21.3 mW in all.

Each candidate below puts a register group (or, for the SRAMs, a macro clock pin) behind a clock gate, with an enable that is true only when the group loads. Its saving is the group's clock-pin and leaf-buffer power (from the table of selected register groups) times the share of today's clock edges that the gate would stop, less 2 uW for each added gate (the 89 gates of today draw 1.8 uW each). The new enables' shares of cycles come from the RTL runs of both tests over their whole length, like the sign-off's activity. The leaf buffers are assumed to follow their registers behind the new gate, as the tree builder places them behind today's gates. Data power is unchanged, since every group loads the same values.

.. list-table:: Candidate changes, largest saving first (power-breakdown-1)
   :header-rows: 1

   * - change
     - flops, added gates
     - clock pins and leaf buffers today, V / W (mW)
     - clocked today, V / W
     - clocked with the gate, V / W
     - saving, V / W (mW)
     - ratio with this change alone
     - ratio with this and those above
   * - chan_port: a gate for each FIFO entry e on fifo_word[e] and fifo_last[e], enable word_valid & (wr_ptr == e)
     - 2,064, 16
     - 4.258 / 4.414
     - 0.919 / 0.937
     - 0.057 / 0.058
     - 3.962 / 4.107
     - 1.174
     - 1.174
   * - cfg_status: store[i] behind entry_slot[i] | entry_slot[8+i] | entry_slot[16+i], entry_word behind seq_in | host_push | rb_in, each half of out_data behind fill & (fill_turn == k)
     - 832, 11
     - 2.036 / 2.026
     - 1.000 / 1.000
     - 0.0001 / 0.0002
     - 2.014 / 2.004
     - 1.158
     - 1.186
   * - prog_seq: q_data of channel c behind page_done[c] | hit0 | hit1, cq_data behind cq_take | page_done[c], tag and ident behind (cp_state == CP_DATA) & desc_valid
     - 507, 9
     - 1.230 / 1.228
     - 1.000 / 1.000
     - 0.0005 / 0.0005
     - 1.211 / 1.209
     - 1.154
     - 1.195
   * - wl_tracker: the result registers r_valid, r_pass, r_wait, r_alloc, r_entry, r_size and r_fin_valid on the group clock gclk, with r_valid and r_fin_valid added to group_en so that they still clear
     - 432, none
     - 1.108 / 1.108
     - 1.000 / 1.000
     - 0.0072 / 0.0038
     - 1.100 / 1.104
     - 1.154
     - 1.203
   * - sbuf_bank: one gate on ram_ce, ram_we, ram_addr, rd_stage1 to 3, cmp_stage1 to 3, ebit_stage1 to 3, err_q and bist_mode, enable wr_en | rd_en | ram_ce | rd_stage1 | rd_stage2 | rd_stage3 | bist_on | bist_mode | cmp_stage1 | cmp_stage2 | cmp_stage3 | err_q | rst
     - 504, 24
     - 1.362 / 1.363
     - 1.000 / 1.000
     - 0.197 / 0.199
     - 1.046 / 1.044
     - 1.153
     - 1.212
   * - desc_store: each half of pend_data and pend_entry behind wr_valid[s]
     - 270, 2
     - 0.655 / 0.655
     - 1.000 / 1.000
     - 0.0001 / 0.0001
     - 0.651 / 0.651
     - 1.152
     - 1.217
   * - intake: head behind capture & pin_valid & pin_header in place of capture
     - 256, 2
     - 0.627 / 0.627
     - 1.000 / 1.000
     - 0.0005 / 0.0005
     - 0.623 / 0.623
     - 1.152
     - 1.223
   * - chan_port: id_head and id_next behind id_push | page_end_t
     - 256, 4
     - 0.585 / 0.597
     - 0.919 / 0.937
     - 0.0004 / 0.0004
     - 0.577 / 0.589
     - 1.152
     - 1.230
   * - sbuf_bank: a gate in front of each bank macro's clock pin, enable ram_ce
     - 24 macro pins, 24
     - 0.679 / 0.679 (SRAM clock buffers)
     - 1.000 / 1.000
     - 0.076 / 0.078
     - 0.579 / 0.578
     - 1.151
     - 1.236
   * - prog_seq: cur_slot, cur_last and the id_*_r registers of channel c behind ~started, the condition they load under today
     - 176, 4
     - 0.429 / 0.429
     - 1.000 / 1.000
     - 0.089 / 0.068
     - 0.383 / 0.392
     - 1.151
     - 1.240
   * - intake: pin_data behind accept (in_valid & ready) in place of ready
     - 256, 2
     - 0.640 / 0.640
     - 1.000 / 1.000
     - 0.460 / 0.470
     - 0.342 / 0.335
     - 1.150
     - 1.244
   * - intake: crc behind pin_take
     - 64, 2
     - 0.172 / 0.172
     - 1.000 / 1.000
     - 0.460 / 0.470
     - 0.089 / 0.087
     - 1.149
     - 1.245

All twelve together save 12.58 mW under the virus and 12.72 mW under the workload and leave 26.48 and 21.27 mW, a ratio of 1.245. They add 100 clock gates and take about 3,300 of the 4,114 registers that hang on the ungated trunk today off it. Measured inside the virus window, where virus-window-1 found 39.76 mW, the same savings would give about 1.28.

Four more items share power but are small or ruled out:

- The SLVT tree. The kit's tables give an LVT BUFx4 about 15% less internal energy than an SLVT one, which on the tree's 3.97 mW of internal power is about 0.55 mW in both runs (ratio 1.151 alone). The LVT tree of cts-trials-1 reached 413.2 ps at its latest sink, over the 380 ps insertion limit, so this is not an option as it stands.
- Leakage. SLVT and LVT cells outside the tree leak 0.091 mW. Moving all of them to RVT saves at most that (ratio 1.150 alone).
- Large tree buffers. The 126 BUFx12f and BUFx16f of the tree draw 2.57 mW, about 20 uW each against 4 to 5 uW for a BUFx4 or BUFx6f leaf. 26 of them are the SRAM clock buffers, each driving one macro pin, whose power the SRAM gates above mostly take. Of the 2.57 mW, 1.53 mW is the switching of the nets they drive, which a smaller buffer does not remove, so downsizing the rest would save perhaps 0.3 mW and cost slew and latency.
- The trunk's upper levels (1.745 mW). With most of the trunk's registers behind new gates, the trunk drives fewer leaves and its upper levels shrink, by perhaps 0.5 mW. Only a new tree would tell, and the new gates need upper levels of their own.

Even with all four, the ratio would come to about 1.26.

Two bounds show how far clock gating can go at all. If every register were clocked only in the cycles in which its output changes, with its leaf buffers in proportion, the virus would save 14.77 mW and the workload 15.68 mW, a ratio of 1.326. Removing every register clock pin and every leaf buffer gives 1.310. No enable of the RTL comes near the first bound, which would need a gate for each bit that knows the bit's next value.

1.3 is out of reach with these changes. The two tests run the block at the same throughput, set by the channel ports' drain rate, so they clock the same registers in the same cycles and differ only in data toggles. A change that saves about the same in both runs leaves the difference at 5.06 mW, and 1.3 then needs the workload down to 16.9 mW in all, less than its clock alone draws today. Even the ideal bound passes only because it saves 0.9 mW more under the workload, where random data leaves about half of the bits unchanged from one load to the next. The inverted pattern adds to the problem, because it leaves the channel FIFO entries still, where the workload's random data changes them. The ratio can reach 1.3 only with a virus pattern that toggles more than random data at the same throughput, or against a workload below the block's throughput limit.

Not checked
-----------

None of the changes is made, synthesized, placed or timed. The savings are estimates from the activity of signoff-4 and signoff-4w and from enable counts in RTL runs, with the tree assumed to be rebuilt around the new gates. The enables that come from late signals need timing checks before they are taken: in_valid for the intake pin register arrives from the port with its input delay, and a gate's enable must settle before the clock reaches the gate, earlier than at the flops. The gate on out_data of cfg_status changes st_data while st_valid is low, which the interface specification leaves open. The SRAM clock gates change the macros' clock latency, which the clock-tree stage now sets by choosing the SRAM buffer's tap, so hold into the macros must be checked again. The fakeram views put almost all of the macros' 98.7 mW of internal power on the clock pin, so the SRAM gates would also cut the block's total power by about 84 mW, outside the standard-cell ratio and with abstract views only. The clock-pin split of the register power rests on the holding registers' energy and is good to a few percent. The drop analysis was not run.
