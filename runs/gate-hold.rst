Hold below the clock gates, run full-12
=======================================

``make gate_hold`` (``scripts/gate_hold.tcl``) on the final database of run full-12
(release 1.2, commit c8dd725): the worst hold and removal slack at the fast corner, with
extracted parasitics, into the registers below each RTL clock gate, with the gate's copies
and the worst hold at their enable pins, against release 1.2's hold target of 0.05 ns. The
run's own ``make signoff`` reported the gates of ``clk``; the gates of ``hin_clk`` were
reported by the same script on the same database afterwards (``GATE_HOLD_CLOCK=hin_clk``),
and from the commit of this record on ``make gate_hold`` reports both clocks.

The tables below are mode func as the script printed them. Modes shift and bist list the
same gates; bist's rows equal func's, shift's differ in 162 of 180 rows of ``clk`` and 2 of
36 of ``hin_clk`` (other endpoints, through the scan paths), and the worst of each mode is
in the verdict lines.


``clk``
-------

::

    database build/rocs_chip/final.odb
    clock clk, fast corner, hold and removal slack, parasitics extracted, capacitance scaled for the fast corner as sign-off scales it
    RTL gates in the netlist 214, gate cells 2395
    copies counts the gate cells of a gate, the original with its copies, and enable is the worst hold at their GATE and SCE pins
    hold limit 0.050 ns

    mode func, clock pins 8444, gates 179
    gates not above clk registers, not listed: 35 on hin_clk
    gate                                                                     registers copies  hold ns   enable  endpoint
    u_core/u_packer/gen_window_load[3].u_clock_gate/u_cell                          34     18    0.075    0.876  u_core/u_packer/gen_window_load[3].end_word[10]_reg/SCD
    u_core/u_packer/gen_window_load[2].u_clock_gate/u_cell                          34     20    0.076    0.816  u_core/u_packer/gen_window_load[2].end_word[10]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_record_clock_gate/u_cell                      34     12    0.091    0.601  u_core/gen_decoder[2].u_decoder/rb_addr[2]_reg/D
    u_core/u_sequencer/u_dout_clock_gate/u_cell                                     64      8    0.091    0.631  u_core/u_sequencer/dout0_q[17]_reg/SCD
    u_core/u_packer/gen_window_load[12].u_clock_gate/u_cell                         34     23    0.093    0.574  u_core/u_packer/gen_window_load[12].end_word[11]_reg/SCD
    u_core/u_packer/gen_deferred_word[23].u_clock_gate/u_cell                       41     24    0.096    0.824  u_core/u_packer/deferred_queue[331]_reg/SCD
    u_core/u_packer/gen_deferred_word[28].u_clock_gate/u_cell                       41     23    0.098    0.625  u_core/u_packer/deferred_queue[129]_reg/SCD
    u_core/u_packer/gen_deferred_word[21].u_clock_gate/u_cell                       41     24    0.098    0.870  u_core/u_packer/deferred_queue[413]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_detector_clock_gate/u_cell                   237     35    0.098    0.673  u_core/gen_decoder[0].u_decoder/sum_history[55]_reg/D
    u_core/u_packer/gen_window_load[4].u_clock_gate/u_cell                          34     14    0.099    0.826  u_core/u_packer/gen_window_load[4].start_word[11]_reg/SCD
    u_core/u_packer/u_commit_clock_gate/u_cell                                     107     18    0.099    1.058  u_core/u_packer/screen_cycles[5]_reg/SCD
    u_core/u_packer/gen_deferred_word[16].u_clock_gate/u_cell                       41     23    0.100    0.772  u_core/u_packer/deferred_queue[617]_reg/SCD
    u_core/u_predictor/u_screen_clock_gate/u_cell                                  323     53    0.101    0.677  u_core/u_predictor/elapsed_range[10]_reg/SCD
    u_core/u_packer/gen_deferred_word[13].u_clock_gate/u_cell                       41     26    0.101    0.794  u_core/u_packer/deferred_queue[766]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[4].gen_entry[0].u_record_clock_gate/u_cell        17      6    0.103    0.647  u_core/u_sequencer/u_windows/entry_record[135]_reg/SCD
    u_core/u_packer/gen_deferred_word[11].u_clock_gate/u_cell                       41     25    0.103    0.844  u_core/u_packer/deferred_queue[823]_reg/SCD
    u_core/u_packer/gen_deferred_word[4].u_clock_gate/u_cell                        41     25    0.104    0.850  u_core/u_packer/deferred_queue[1120]_reg/SCD
    u_core/u_packer/gen_write_word[1].u_clock_gate/u_cell                           68     22    0.104    0.687  u_core/u_packer/gen_write_word[1].word[23]_reg/SCD
    u_core/u_packer/gen_deferred_word[25].u_clock_gate/u_cell                       41     26    0.105    0.906  u_core/u_packer/deferred_queue[271]_reg/SCD
    u_core/u_packer/gen_input_word[0].u_clock_gate/u_cell                           46     18    0.105    0.650  u_core/u_packer/gen_input_word[0].word[19]_reg/SCD
    u_core/u_packer/gen_deferred_word[2].u_clock_gate/u_cell                        41     25    0.105    0.847  u_core/u_packer/deferred_queue[1223]_reg/SCD
    u_core/u_hostif/u_output/u_issue_clock_gate/u_cell                              19      7    0.105    0.512  u_core/u_hostif/u_output/b_addr[7]_reg/SCD
    u_core/u_packer/gen_deferred_word[3].u_clock_gate/u_cell                        41     25    0.106    0.853  u_core/u_packer/deferred_queue[1181]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_detector_clock_gate/u_cell                   237     35    0.106    0.679  u_core/gen_decoder[2].u_decoder/pulse_history[24]_reg/SCD
    u_core/u_packer/gen_deferred_word[15].u_clock_gate/u_cell                       41     26    0.107    0.794  u_core/u_packer/deferred_queue[665]_reg/SCD
    u_core/u_packer/gen_deferred_word[7].u_clock_gate/u_cell                        41     24    0.107    0.810  u_core/u_packer/deferred_queue[1013]_reg/SCD
    u_core/u_packer/gen_window_load[9].u_clock_gate/u_cell                          34     18    0.107    0.587  u_core/u_packer/gen_window_load[9].end_word[10]_reg/SCD
    u_core/u_packer/gen_deferred_word[24].u_clock_gate/u_cell                       41     24    0.107    0.785  u_core/u_packer/deferred_queue[312]_reg/SCD
    u_core/u_packer/gen_deferred_word[31].u_clock_gate/u_cell                       41     25    0.108    0.757  u_core/u_packer/deferred_queue[37]_reg/SCD
    u_core/u_packer/gen_deferred_word[6].u_clock_gate/u_cell                        41     25    0.108    0.702  u_core/u_packer/deferred_queue[1028]_reg/SCD
    u_core/u_packer/gen_deferred_word[17].u_clock_gate/u_cell                       41     25    0.109    0.853  u_core/u_packer/deferred_queue[605]_reg/SCD
    u_core/u_packer/gen_deferred_word[22].u_clock_gate/u_cell                       41     24    0.109    0.863  u_core/u_packer/deferred_queue[406]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_arrival_clock_gate/u_cell                     46     12    0.109    0.728  u_core/gen_decoder[0].u_decoder/reference[2]_reg/D
    u_core/u_hostif/u_assembler/u_register_clock_gate/u_cell                        40     10    0.109    0.600  u_core/u_hostif/u_assembler/value_word[29]_reg/SCD
    u_core/u_packer/u_cycle_clock_gate/u_cell                                       16      2    0.110    0.672  u_core/u_packer/cycle_count[8]_reg/SCD
    u_core/u_packer/gen_input_word[6].u_clock_gate/u_cell                           46     14    0.110    0.557  u_core/u_packer/gen_input_word[6].word[18]_reg/SCD
    u_core/u_packer/gen_window_load[10].u_clock_gate/u_cell                         34     14    0.110    0.734  u_core/u_packer/gen_window_load[10].end_word[13]_reg/SCD
    u_core/u_sequencer/u_first_clock_gate/u_cell                                    28      4    0.110    0.498  u_core/u_sequencer/first_slot_q[12]_reg/SCD
    u_core/u_packer/gen_deferred_word[5].u_clock_gate/u_cell                        41     27    0.111    0.712  u_core/u_packer/deferred_queue[1075]_reg/SCD
    u_core/u_packer/gen_deferred_word[9].u_clock_gate/u_cell                        41     22    0.111    0.790  u_core/u_packer/deferred_queue[904]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_total_clock_gate/u_cell                       78     13    0.111    0.540  u_core/gen_decoder[0].u_decoder/crc[17]_reg/SCD
    u_core/u_packer/gen_deferred_word[29].u_clock_gate/u_cell                       41     23    0.112    0.750  u_core/u_packer/deferred_queue[117]_reg/SCD
    u_core/u_packer/gen_input_word[1].u_clock_gate/u_cell                           46     17    0.112    0.626  u_core/u_packer/gen_input_word[1].word[27]_reg/SCD
    u_core/u_packer/gen_deferred_word[12].u_clock_gate/u_cell                       41     22    0.113    0.711  u_core/u_packer/deferred_queue[808]_reg/SCD
    u_core/u_packer/gen_deferred_word[26].u_clock_gate/u_cell                       41     21    0.113    0.708  u_core/u_packer/deferred_queue[207]_reg/SCD
    u_core/u_packer/gen_deferred_word[19].u_clock_gate/u_cell                       41     28    0.113    0.735  u_core/u_packer/deferred_queue[527]_reg/SCD
    u_core/u_mbist/u_clock_gate/u_cell                                             474    110    0.114    0.492  u_core/u_mbist/reply_buffer_q[88]_reg/SCD
    u_core/u_packer/gen_deferred_word[1].u_clock_gate/u_cell                        41     23    0.114    0.773  u_core/u_packer/deferred_queue[1253]_reg/SCD
    u_core/u_sequencer/u_counts_clock_gate/u_cell                                   85     11    0.115    0.581  u_core/u_sequencer/exec_counts_q[42]_reg/SCD
    u_core/u_packer/gen_deferred_word[27].u_clock_gate/u_cell                       41     23    0.116    0.735  u_core/u_packer/deferred_queue[189]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_divider/u_step_clock_gate/u_cell              58      8    0.116    0.412  u_core/gen_decoder[0].u_decoder/u_divider/divisor[16]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_total_clock_gate/u_cell                       78     20    0.116    0.714  u_core/gen_decoder[1].u_decoder/total_product_sum[0]_reg/SCD
    u_core/u_sequencer/u_index_clock_gate/u_cell                                    11      2    0.117    0.395  u_core/u_sequencer/seq_read_index[9]_reg/SCD
    u_core/u_packer/gen_input_word[4].u_clock_gate/u_cell                           46     13    0.118    0.559  u_core/u_packer/gen_input_word[4].word[42]_reg/SCD
    u_core/u_packer/gen_deferred_word[10].u_clock_gate/u_cell                       41     22    0.118    0.794  u_core/u_packer/deferred_queue[879]_reg/SCD
    u_core/u_packer/gen_deferred_word[8].u_clock_gate/u_cell                        41     20    0.118    0.689  u_core/u_packer/deferred_queue[972]_reg/SCD
    u_core/u_packer/gen_window_load[7].u_clock_gate/u_cell                          34     21    0.118    0.623  u_core/u_packer/gen_window_load[7].end_word[11]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[3].gen_entry[1].u_record_clock_gate/u_cell        17      5    0.119    0.709  u_core/u_sequencer/u_windows/gen_queue[3].gen_entry[1].found_q_reg/SCD
    u_core/u_packer/gen_write_word[0].u_clock_gate/u_cell                           68     23    0.119    0.531  u_core/u_packer/gen_write_word[0].word[58]_reg/SCD
    u_core/u_packer/u_plan_word_clock_gate/u_cell                                   41     11    0.119    0.945  u_core/u_packer/pw_din[20]_reg/SCD
    u_core/u_packer/gen_window_load[0].u_clock_gate/u_cell                          34     17    0.119    1.127  u_core/u_packer/gen_window_load[0].end_word[0]_reg/SCD
    u_core/u_packer/gen_input_word[3].u_clock_gate/u_cell                           46     14    0.119    0.513  u_core/u_packer/gen_input_word[3].word[2]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_summary_clock_gate/u_cell                     82     15    0.119    0.876  u_core/gen_decoder[1].u_decoder/done_time[19]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_record_clock_gate/u_cell                      34      5    0.119    0.470  u_core/gen_decoder[1].u_decoder/rb_din[30]_reg/SCD
    u_core/u_hostif/u_assembler/u_words_clock_gate/u_cell                          160     36    0.119    0.630  u_core/u_hostif/u_assembler/record_words[93]_reg/SCD
    u_core/u_packer/gen_input_word[2].u_clock_gate/u_cell                           46     18    0.120    0.651  u_core/u_packer/gen_input_word[2].word[14]_reg/SCD
    u_core/u_packer/u_input_behind_clock_gate/u_cell                                46      6    0.121    0.650  u_core/u_packer/input_behind[45]_reg/SCD
    u_core/u_packer/gen_deferred_word[18].u_clock_gate/u_cell                       41     25    0.121    0.806  u_core/u_packer/deferred_queue[562]_reg/SCD
    u_core/u_packer/u_replay_front_clock_gate/u_cell                                46     10    0.121    0.708  u_core/u_packer/replay_front[7]_reg/SCD
    u_core/u_packer/gen_window_load[14].u_clock_gate/u_cell                         34     20    0.121    0.708  u_core/u_packer/gen_window_load[14].start_word[9]_reg/SCD
    u_core/u_packer/gen_window_load[6].u_clock_gate/u_cell                          34     15    0.122    0.808  u_core/u_packer/gen_window_load[6].end_word[14]_reg/SCD
    u_core/u_packer/gen_deferred_word[0].u_clock_gate/u_cell                        41     21    0.122    0.828  u_core/u_packer/deferred_queue[1278]_reg/SCD
    u_core/u_hostif/u_assembler/u_collect_clock_gate/u_cell                        126     17    0.122    0.426  u_core/u_hostif/u_assembler/message[8]_reg/SCD
    u_core/u_hostif/u_registers/u_dwell_clock_gate/u_cell                          133     18    0.123    0.514  u_core/u_hostif/u_registers/drops_deferred[14]_reg/SCD
    u_core/u_hostif/u_assembler/u_write_clock_gate/u_cell                           41     17    0.124    0.707  u_core/u_hostif/u_assembler/a_din[27]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[1].gen_entry[0].u_record_clock_gate/u_cell        17      5    0.124    0.678  u_core/u_sequencer/u_windows/entry_record[38]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_decision_clock_gate/u_cell                    53      8    0.124    0.694  u_core/gen_decoder[1].u_decoder/chosen_product_sum[14]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[4].u_clock_gate/u_cell               16      3    0.125    0.680  u_core/u_hostif/u_registers/reply_delay[12]_reg/SCD
    u_core/u_sfe/u_sample_clock_gate/u_cell                                         64     13    0.125    0.592  u_core/u_sfe/sample_time[8]_reg/SCD
    u_core/u_packer/gen_deferred_word[20].u_clock_gate/u_cell                       41     23    0.126    0.809  u_core/u_packer/deferred_queue[474]_reg/SCD
    u_core/u_packer/gen_deferred_word[14].u_clock_gate/u_cell                       41     25    0.126    0.765  u_core/u_packer/deferred_queue[708]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_arrival_clock_gate/u_cell                     46     10    0.126    0.613  u_core/gen_decoder[1].u_decoder/arrival_time[26]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_amplitude_clock_gate/u_cell                   28      5    0.127    0.668  u_core/gen_decoder[0].u_decoder/second_amplitude[0]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_summary_clock_gate/u_cell                     82     15    0.127    0.730  u_core/gen_decoder[2].u_decoder/done_time[19]_reg/SCD
    u_core/u_sequencer/u_tick_clock_gate/u_cell                                     13      2    0.127    0.356  u_core/u_sequencer/chip_step_q[1]_reg/SCD
    u_core/u_sequencer/u_message_clock_gate/u_cell                                  56     11    0.128    0.700  u_core/u_sequencer/message_q[53]_reg/SCD
    u_core/u_packer/gen_deferred_word[30].u_clock_gate/u_cell                       41     24    0.129    0.790  u_core/u_packer/deferred_queue[68]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_amplitude_clock_gate/u_cell                   28      7    0.129    1.084  u_core/gen_decoder[2].u_decoder/first_amplitude[8]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_sample_clock_gate/u_cell                      12      7    0.130    0.906  u_core/gen_decoder[0].u_decoder/held_ratio[4]_reg/SCD
    u_core/u_packer/gen_window_load[5].u_clock_gate/u_cell                          34     16    0.130    0.900  u_core/u_packer/gen_window_load[5].end_word[4]_reg/SCD
    u_core/u_sequencer/u_windows/u_match_clock_gate/u_cell                          11      2    0.130    0.652  u_core/u_sequencer/u_windows/match_index[3]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[3].gen_entry[0].u_record_clock_gate/u_cell        17      6    0.130    0.737  u_core/u_sequencer/u_windows/entry_record[100]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_record_clock_gate/u_cell                      34     10    0.131    0.409  u_core/gen_decoder[0].u_decoder/rb_addr[0]_reg/SCD
    u_core/u_hostif/u_parser/u_beam_clock_gate/u_cell                               48      9    0.131    0.689  u_core/u_hostif/u_parser/beam_half_width[11]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[2].gen_entry[0].u_record_clock_gate/u_cell        17      7    0.132    0.760  u_core/u_sequencer/u_windows/entry_record[71]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[2].u_clock_gate/u_cell               16      2    0.133    0.637  u_core/u_hostif/u_registers/period_samples[14]_reg/SCD
    u_core/u_packer/gen_input_word[5].u_clock_gate/u_cell                           46     14    0.133    0.588  u_core/u_packer/gen_input_word[5].word[16]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_total_clock_gate/u_cell                       78     15    0.133    0.665  u_core/gen_decoder[2].u_decoder/total_amplitude[14]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[1].gen_entry[1].u_record_clock_gate/u_cell        17      4    0.133    0.692  u_core/u_sequencer/u_windows/entry_record[53]_reg/SCD
    u_core/u_sfe/u_pointer_clock_gate/u_cell                                        16      2    0.133    0.471  u_core/u_sfe/read_pointer[0]_reg/SCD
    u_core/u_packer/gen_window_load[1].u_clock_gate/u_cell                          34     17    0.133    0.856  u_core/u_packer/gen_window_load[1].start_word[5]_reg/SCD
    u_core/u_hostif/u_assembler/u_reply_clock_gate/u_cell                           86     13    0.133    0.828  u_core/u_hostif/u_assembler/reply_time[15]_reg/SCD
    u_core/u_packer/gen_input_word[7].u_clock_gate/u_cell                           46     13    0.135    0.593  u_core/u_packer/gen_input_word[7].word[35]_reg/SCD
    u_core/u_sequencer/u_next_clock_gate/u_cell                                     28      4    0.135    0.511  u_core/u_sequencer/next_slot_q[12]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[2].gen_entry[1].u_record_clock_gate/u_cell        17      4    0.136    0.670  u_core/u_sequencer/u_windows/entry_record[90]_reg/SCD
    u_core/u_hostif/u_parser/u_pop_clock_gate/u_cell                                29      9    0.136    0.444  u_core/u_hostif/u_parser/read_pointer_gray[0]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[0].gen_entry[0].u_record_clock_gate/u_cell        17      6    0.136    0.743  u_core/u_sequencer/u_windows/entry_record[0]_reg/SCD
    u_core/u_hostif/u_parser/u_apply_clock_gate/u_cell                             142     26    0.137    0.527  u_core/u_hostif/u_parser/host_write_data[33]_reg/SCD
    u_core/u_packer/u_input_front_clock_gate/u_cell                                 46      6    0.138    0.724  u_core/u_packer/input_front[34]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_summary_clock_gate/u_cell                     82     14    0.138    0.762  u_core/gen_decoder[0].u_decoder/done_time[10]_reg/D
    u_core/gen_decoder[1].u_decoder/u_amplitude_clock_gate/u_cell                   28      4    0.139    0.752  u_core/gen_decoder[1].u_decoder/second_amplitude[8]_reg/SCD
    u_core/u_packer/gen_window_load[15].u_clock_gate/u_cell                         34     19    0.139    0.716  u_core/u_packer/gen_window_load[15].end_word[11]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_detector_clock_gate/u_cell                   237     30    0.140    0.826  u_core/gen_decoder[1].u_decoder/sum_history[60]_reg/D
    u_core/u_sequencer/u_phase_clock_gate/u_cell                                    32      4    0.140    0.838  u_core/u_sequencer/last_phase_q[10]_reg/SCD
    u_core/u_hostif/u_parser/u_payload_clock_gate/u_cell                           112     18    0.140    0.604  u_core/u_hostif/u_parser/payload[47]_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[6].u_clock_gate/u_cell                  16      2    0.141    0.635  u_core/u_hostif/u_registers/count_value[15]_reg/SCD
    u_core/u_sequencer/u_address_clock_gate/u_cell                                  24      3    0.143    0.621  u_core/u_sequencer/address_q[13]_reg/SCD
    u_core/u_packer/u_replay_behind_clock_gate/u_cell                               46      7    0.143    0.712  u_core/u_packer/replay_behind[7]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_index_clock_gate/u_cell                        8      1    0.143    0.333  u_core/gen_decoder[0].u_decoder/reply_divide_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_divider/u_step_clock_gate/u_cell              58      8    0.143    0.378  u_core/gen_decoder[1].u_decoder/u_divider/divisor[17]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_index_clock_gate/u_cell                        8      1    0.143    0.387  u_core/gen_decoder[1].u_decoder/bit_index[6]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[5].u_clock_gate/u_cell                8      1    0.143    0.638  u_core/u_hostif/u_registers/window_margin[1]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_decision_clock_gate/u_cell                    53      8    0.144    0.454  u_core/gen_decoder[0].u_decoder/chosen_product_sum[15]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_product_sum_clock_gate/u_cell                 48      6    0.144    0.375  u_core/gen_decoder[0].u_decoder/second_product_sum[15]_reg/SCD
    u_core/u_sequencer/u_pending_clock_gate/u_cell                                  12      2    0.145    0.511  u_core/u_sequencer/pending_index_q[3]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_arrival_clock_gate/u_cell                     46     10    0.145    1.005  u_core/gen_decoder[2].u_decoder/arrival_time[25]_reg/SCD
    u_core/u_sequencer/u_open_clock_gate/u_cell                                      9      3    0.146    0.490  u_core/u_sequencer/open_count_q[3]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_index_clock_gate/u_cell                        8      4    0.146    0.631  u_core/gen_decoder[2].u_decoder/bit_index[2]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_decision_clock_gate/u_cell                    53     10    0.146    0.732  u_core/gen_decoder[2].u_decoder/amplitude_difference[10]_reg/SCD
    u_core/u_packer/gen_window_load[11].u_clock_gate/u_cell                         34     16    0.148    0.640  u_core/u_packer/gen_window_load[11].start_word[0]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_sequence_clock_gate/u_cell                    14      2    0.148    0.526  u_core/gen_decoder[1].u_decoder/half_reg/SCD
    u_core/u_packer/u_in_beam_clock_gate/u_cell                                     11      2    0.148    0.850  u_core/u_packer/in_beam_count[4]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[4].gen_entry[1].u_record_clock_gate/u_cell        17      7    0.149    0.625  u_core/u_sequencer/u_windows/gen_queue[4].gen_entry[1].found_q_reg/SCD
    u_core/u_hostif/u_output/gen_buffer[0].u_clock_gate/u_cell                      32      4    0.150    0.453  u_core/u_hostif/u_output/buffer_words[55]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_sequence_clock_gate/u_cell                    14      2    0.150    0.622  u_core/gen_decoder[2].u_decoder/slot[4]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[3].u_clock_gate/u_cell               16      2    0.150    0.686  u_core/u_hostif/u_registers/tx_limit[3]_reg/SCD
    u_core/u_packer/gen_window_load[8].u_clock_gate/u_cell                          34     17    0.152    0.655  u_core/u_packer/gen_window_load[8].end_word[14]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[6].u_clock_gate/u_cell               10      2    0.153    0.648  u_core/u_hostif/u_registers/threshold[3]_reg/SCD
    u_core/u_sfe/u_overrun_clock_gate/u_cell                                        16      2    0.154    0.440  u_core/u_sfe/overrun_count[15]_reg/SCD
    u_core/u_hostif/u_output/gen_buffer[1].u_clock_gate/u_cell                      32      4    0.154    0.469  u_core/u_hostif/u_output/buffer_words[25]_reg/SCD
    u_core/u_packer/u_current_clock_gate/u_cell                                     46      8    0.154    1.019  u_core/u_packer/current[30]_reg/SCD
    u_core/u_hostif/u_registers/gen_write_gate[7].u_clock_gate/u_cell               22      5    0.155    0.788  u_core/u_hostif/u_registers/uplink_fields[8]_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[2].u_clock_gate/u_cell                  16      2    0.155    0.488  u_core/u_hostif/u_registers/count_value[67]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_product_sum_clock_gate/u_cell                 48      6    0.155    0.399  u_core/gen_decoder[1].u_decoder/second_product_sum[6]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_product_clock_gate/u_cell                     20      3    0.156    0.302  u_core/gen_decoder[2].u_decoder/product[6]_reg/SCD
    u_core/u_packer/gen_window_load[13].u_clock_gate/u_cell                         34     19    0.156    0.637  u_core/u_packer/gen_window_load[13].start_word[7]_reg/SCD
    u_core/u_sequencer/u_windows/u_candidate_clock_gate/u_cell                      10      2    0.158    0.348  u_core/u_sequencer/u_windows/candidate_index_q[8]_reg/SCD
    u_core/u_sequencer/u_windows/u_context_clock_gate/u_cell                        10      2    0.158    0.857  u_core/u_sequencer/u_windows/previous_period_q[3]_reg/SCD
    u_core/u_predictor/u_address_clock_gate/u_cell                                  24      3    0.160    0.422  u_core/u_predictor/seq_read_address[22]_reg/SCD
    u_core/u_hostif/u_assembler/u_read_clock_gate/u_cell                             8      1    0.160    0.840  u_core/u_hostif/u_assembler/rb_rd_addr[3]_reg/SCD
    u_core/u_hostif/u_output/u_dout_clock_gate/u_cell                               32      4    0.161    0.382  u_core/u_hostif/u_output/dout_word[15]_reg/SCD
    u_core/u_hostif/u_output/u_half_clock_gate/u_cell                               23      3    0.161    0.448  u_core/u_hostif/u_output/low_half[10]_reg/SCD
    u_core/u_predictor/u_count_clock_gate/u_cell                                    26      6    0.161    0.600  u_core/u_predictor/result_index[1]_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[3].u_clock_gate/u_cell                  16      2    0.161    0.491  u_core/u_hostif/u_registers/count_value[50]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_divider/u_step_clock_gate/u_cell              58      8    0.162    0.454  u_core/gen_decoder[2].u_decoder/u_divider/shift_bits[6]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_product_sum_clock_gate/u_cell                 48      6    0.163    0.392  u_core/gen_decoder[2].u_decoder/second_product_sum[2]_reg/SCD
    u_core/u_hostif/u_registers/u_running_clock_gate/u_cell                         16      2    0.163    0.443  u_core/u_hostif/u_registers/range_drops_running[11]_reg/SCD
    u_core/u_sequencer/u_windows/u_search_clock_gate/u_cell                         13      3    0.163    0.582  u_core/u_sequencer/u_windows/search_slot_q_reg/SCD
    u_core/u_sfe/u_sequence_clock_gate/u_cell                                       12      2    0.164    0.373  u_core/u_sfe/expected_sequence[0]_reg/SCD
    u_core/u_packer/u_plan_full_drop_clock_gate/u_cell                              11      2    0.164    0.605  u_core/u_packer/plan_full_drops[5]_reg/SCD
    u_core/u_sequencer/u_windows/gen_queue[0].gen_entry[1].u_record_clock_gate/u_cell        17      4    0.165    0.659  u_core/u_sequencer/u_windows/entry_record[30]_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[5].u_clock_gate/u_cell                  16      2    0.165    0.372  u_core/u_hostif/u_registers/count_value[18]_reg/SCD
    u_core/u_hostif/u_parser/u_header_clock_gate/u_cell                             18      3    0.167    0.448  u_core/u_hostif/u_parser/packet_length[1]_reg/SCD
    u_core/u_hostif/u_assembler/u_pointer_clock_gate/u_cell                          9      2    0.167    0.772  u_core/u_hostif/u_assembler/queue_write_pointer[3]_reg/SCD
    u_core/u_sequencer/u_windows/u_count_clock_gate/u_cell                          12      2    0.168    0.421  u_core/u_sequencer/u_windows/search_address[0]_reg/SCD
    u_core/u_hostif/u_assembler/u_setup_clock_gate/u_cell                           19      6    0.168    0.629  u_core/u_hostif/u_assembler/report_base[2]_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[1].u_clock_gate/u_cell                  16      2    0.168    0.347  u_core/u_hostif/u_registers/count_value[87]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_product_clock_gate/u_cell                     20      3    0.168    0.355  u_core/gen_decoder[0].u_decoder/product[3]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_clock_gate/u_cell                              8      3    0.168    0.799  u_core/gen_decoder[2].u_decoder/multiply_valid_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_clock_gate/u_cell                              8      1    0.171    0.459  u_core/gen_decoder[0].u_decoder/evaluate_valid_reg/D
    u_core/u_hostif/u_assembler/u_answer_clock_gate/u_cell                          12      4    0.171    0.374  u_core/u_hostif/u_assembler/match_done_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[4].u_clock_gate/u_cell                  16      2    0.174    0.488  u_core/u_hostif/u_registers/count_value[43]_reg/SCD
    u_core/u_packer/u_deferred_drop_clock_gate/u_cell                               11      2    0.175    0.665  u_core/u_packer/deferred_drops[1]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_clock_gate/u_cell                              8      3    0.180    0.539  u_core/gen_decoder[1].u_decoder/u_divider/active_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_sample_clock_gate/u_cell                      12      4    0.185    0.742  u_core/gen_decoder[1].u_decoder/product_second_reg/SCD
    u_core/u_hostif/u_registers/gen_counter[0].u_clock_gate/u_cell                  16      2    0.190    0.364  u_core/u_hostif/u_registers/count_value[110]_reg/SCD
    u_core/gen_decoder[0].u_decoder/u_sequence_clock_gate/u_cell                    14      2    0.191    0.519  u_core/gen_decoder[0].u_decoder/sample_count[0]_reg/SCD
    u_core/gen_decoder[1].u_decoder/u_product_clock_gate/u_cell                     20      3    0.198    0.365  u_core/gen_decoder[1].u_decoder/product[7]_reg/SCD
    u_core/gen_decoder[2].u_decoder/u_sample_clock_gate/u_cell                      12      2    0.200    0.772  u_core/gen_decoder[2].u_decoder/held_ratio[2]_reg/SCD
    no gate                                                                        598      -    0.087        -  u_core/u_target_lo/u_macro/A_BIST_ADDR[9]

    PASS func  179 gates and the registers under no gate, worst gated hold 0.075 ns (u_core/u_packer/gen_window_load[3].u_clock_gate/u_cell), limit 0.050 ns
    PASS shift 179 gates and the registers under no gate, worst gated hold 0.075 ns (u_core/u_packer/gen_window_load[3].u_clock_gate/u_cell), limit 0.050 ns
    PASS bist  179 gates and the registers under no gate, worst gated hold 0.075 ns (u_core/u_packer/gen_window_load[3].u_clock_gate/u_cell), limit 0.050 ns


``hin_clk``
-----------

::

    database build/rocs_chip/final.odb
    clock hin_clk, fast corner, hold and removal slack, parasitics extracted, capacitance scaled for the fast corner as sign-off scales it
    RTL gates in the netlist 214, gate cells 2395
    copies counts the gate cells of a gate, the original with its copies, and enable is the worst hold at their GATE and SCE pins
    hold limit 0.050 ns

    mode func, clock pins 624, gates 35
    gates not above hin_clk registers, not listed: 179 on clk
    gate                                                                     registers copies  hold ns   enable  endpoint
    u_core/u_hostif/u_input/gen_entry[6].u_clock_gate/u_cell                        17      5    0.113    0.586  u_core/u_hostif/u_input/entries[435]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[17].u_clock_gate/u_cell                       17      5    0.118    0.587  u_core/u_hostif/u_input/entries[242]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[28].u_clock_gate/u_cell                       17      7    0.120    0.592  u_core/u_hostif/u_input/entries[55]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[29].u_clock_gate/u_cell                       17      7    0.125    0.600  u_core/u_hostif/u_input/entries[47]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[0].u_clock_gate/u_cell                        17      4    0.126    0.589  u_core/u_hostif/u_input/entries[537]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[25].u_clock_gate/u_cell                       17      7    0.126    0.609  u_core/u_hostif/u_input/entries[113]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[24].u_clock_gate/u_cell                       17      8    0.128    0.579  u_core/u_hostif/u_input/entries[135]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[19].u_clock_gate/u_cell                       17      5    0.130    0.622  u_core/u_hostif/u_input/entries[204]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[26].u_clock_gate/u_cell                       17      5    0.131    0.550  u_core/u_hostif/u_input/entries[91]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[27].u_clock_gate/u_cell                       17      6    0.131    0.538  u_core/u_hostif/u_input/entries[82]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[15].u_clock_gate/u_cell                       17      5    0.131    0.569  u_core/u_hostif/u_input/entries[276]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[30].u_clock_gate/u_cell                       17      5    0.133    0.524  u_core/u_hostif/u_input/entries[30]_reg/SCD
    u_core/u_hostif/u_input/u_drop_clock_gate/u_cell                                 8      1    0.133    0.531  u_core/u_hostif/u_input/drop_count[0]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[21].u_clock_gate/u_cell                       17      5    0.134    0.692  u_core/u_hostif/u_input/entries[176]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[14].u_clock_gate/u_cell                       17      5    0.134    0.578  u_core/u_hostif/u_input/entries[299]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[10].u_clock_gate/u_cell                       17      5    0.135    0.573  u_core/u_hostif/u_input/entries[366]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[4].u_clock_gate/u_cell                        17      4    0.135    0.576  u_core/u_hostif/u_input/entries[468]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[22].u_clock_gate/u_cell                       17      7    0.136    0.719  u_core/u_hostif/u_input/entries[168]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[20].u_clock_gate/u_cell                       17      6    0.137    0.724  u_core/u_hostif/u_input/entries[197]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[7].u_clock_gate/u_cell                        17      5    0.138    0.618  u_core/u_hostif/u_input/entries[412]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[2].u_clock_gate/u_cell                        17      4    0.138    0.582  u_core/u_hostif/u_input/entries[499]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[11].u_clock_gate/u_cell                       17      4    0.138    0.560  u_core/u_hostif/u_input/entries[346]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[9].u_clock_gate/u_cell                        17      5    0.140    0.586  u_core/u_hostif/u_input/entries[382]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[8].u_clock_gate/u_cell                        17      5    0.140    0.592  u_core/u_hostif/u_input/entries[401]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[5].u_clock_gate/u_cell                        17      4    0.143    0.583  u_core/u_hostif/u_input/entries[444]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[31].u_clock_gate/u_cell                       17      6    0.143    0.489  u_core/u_hostif/u_input/entries[10]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[12].u_clock_gate/u_cell                       17      5    0.147    0.570  u_core/u_hostif/u_input/entries[323]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[1].u_clock_gate/u_cell                        17      4    0.147    0.577  u_core/u_hostif/u_input/entries[514]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[16].u_clock_gate/u_cell                       17      6    0.147    0.632  u_core/u_hostif/u_input/entries[259]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[3].u_clock_gate/u_cell                        17      5    0.148    0.573  u_core/u_hostif/u_input/entries[489]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[23].u_clock_gate/u_cell                       17      6    0.150    0.617  u_core/u_hostif/u_input/entries[146]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[18].u_clock_gate/u_cell                       17      6    0.153    0.615  u_core/u_hostif/u_input/entries[231]_reg/SCD
    u_core/u_hostif/u_input/gen_entry[13].u_clock_gate/u_cell                       17      5    0.159    0.579  u_core/u_hostif/u_input/entries[311]_reg/SCD
    u_core/u_hostif/u_input/u_length_clock_gate/u_cell                               8      1    0.164    0.445  u_core/u_hostif/u_input/word_count[1]_reg/SCD
    u_core/u_hostif/u_input/u_pointer_clock_gate/u_cell                             12      2    0.167    0.448  u_core/u_hostif/u_input/write_pointer[3]_reg/SCD
    no gate                                                                         52      -    0.112        -  u_core/u_hostif/u_input/pad_data[0]_reg/D

    PASS func  35 gates and the registers under no gate, worst gated hold 0.113 ns (u_core/u_hostif/u_input/gen_entry[6].u_clock_gate/u_cell), limit 0.050 ns
    PASS shift 35 gates and the registers under no gate, worst gated hold 0.113 ns (u_core/u_hostif/u_input/gen_entry[6].u_clock_gate/u_cell), limit 0.050 ns
    PASS bist  35 gates and the registers under no gate, worst gated hold 0.113 ns (u_core/u_hostif/u_input/gen_entry[6].u_clock_gate/u_cell), limit 0.050 ns

