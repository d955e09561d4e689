mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,198.9,224.7,244.7,244.7,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,slow,skew,clk_core,,13531,198.9,224.7,244.7,45.8,80.0,pass,u_config.reply_fifo_q[3][19]$_DFFE_PP_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,slow,insertion,clk_eg,,1363,206.6,212.8,220.8,220.8,420.0,pass,u_egress.capture_q[74]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,206.6,212.8,220.8,14.2,80.0,pass,u_egress.underruns_q[13]$_DFFE_PP_/CLK to u_egress.capture_q[74]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,209.3,214.9,223.5,223.5,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,skew,clk_pkt,,1999,209.3,214.9,223.5,14.2,80.0,pass,u_packetizer.u_writer.fifo_q[1][69]$_DFFE_PP_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,insertion,clk_stc,,133,215.3,221.3,224.3,224.3,,reported,u_stc.gray_q[11]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,215.3,221.3,224.3,9.0,80.0,pass,u_stc.count_q[59]$_DFF_P_/CLK to u_stc.gray_q[11]$_DFF_P_/CLK
func,slow,crossing_data,clk_core,clk_pkt,1718,-20.3,,11.6,20.3,,reported,u_ring.read_sram_q[1]$_DFFE_PP_/CLK to u_packetizer.capture_q[24]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,319,-29.3,,10.2,29.3,,reported,u_scheduler.g_program[9].state_q[19]$_SDFF_PP0_/CLK to u_packetizer.au_left_q[4]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,2037,-29.3,,11.6,29.3,80.0,pass,u_scheduler.g_program[9].state_q[19]$_SDFF_PP0_/CLK to u_packetizer.au_left_q[4]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-6.2,,20.4,20.4,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.release_q[3]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,319,-15.3,,28.5,28.5,,reported,u_pcr.u_sync.sync_q[62]$_DFF_P_/CLK to u_config.offset_hold_q[61]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,8,-79.8,,-73.2,79.8,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,1050,-15.3,,28.5,28.5,80.0,pass,u_pcr.u_sync.sync_q[62]$_DFF_P_/CLK to u_config.offset_hold_q[61]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1835,-2.8,,19.9,19.9,,reported,u_config.reply_data_q[69]$_DFFE_PP_/CLK to u_egress.tdata_q[10]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,195,-16.1,,5.2,16.1,,reported,u_scheduler.u_job_queue.g_entry[5].entry[40]$_DFF_P_/CLK to u_egress.job_count_q[3][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,2030,-16.1,,19.9,19.9,80.0,pass,u_config.reply_data_q[54]$_DFFE_PP_/CLK to u_egress.tdata_q[118]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,995,-15.2,,8.4,15.2,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_scheduler.due_head_q[7]$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_eg,clk_core,195,-5.6,,17.6,17.6,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][6]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1190,-15.2,,17.6,17.6,80.0,pass,u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK to u_scheduler.u_job_queue.g_entry[5].entry[32]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,-10.2,,6.3,10.2,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,83,-5.8,,4.4,5.8,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6113,-10.2,,6.3,10.2,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-1.8,,1.1,1.8,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,83,-4.6,,5.0,5.0,,reported,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,88,-4.6,,5.0,5.0,80.0,pass,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
func,typical,insertion,clk_core,,13531,151.6,172.2,188.7,188.7,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,typical,skew,clk_core,,13531,151.6,172.2,188.7,37.1,80.0,pass,u_config.reply_fifo_q[0][12]$_DFFE_PP_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,typical,insertion,clk_eg,,1363,157.6,163.3,170.4,170.4,420.0,pass,u_egress.capture_q[74]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,157.6,163.3,170.4,12.8,80.0,pass,u_egress.queue_q[0][12]$_DFFE_PP_/CLK to u_egress.capture_q[74]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,159.3,164.7,173.4,173.4,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,skew,clk_pkt,,1999,159.3,164.7,173.4,14.1,80.0,pass,u_packetizer.u_writer.fifo_q[1][69]$_DFFE_PP_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,insertion,clk_stc,,133,166.7,171.0,173.7,173.7,,reported,u_stc.gray_q[55]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,166.7,171.0,173.7,7.0,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.gray_q[55]$_DFF_P_/CLK
func,typical,crossing_data,clk_core,clk_pkt,1718,-20.4,,11.9,20.4,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[24]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,319,-24.1,,10.5,24.1,,reported,u_scheduler.g_program[9].state_q[19]$_SDFF_PP0_/CLK to u_packetizer.au_left_q[4]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,2037,-24.1,,11.9,24.1,80.0,pass,u_scheduler.g_program[9].state_q[19]$_SDFF_PP0_/CLK to u_packetizer.au_left_q[4]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-6.3,,20.1,20.1,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.release_q[3]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,319,-13.1,,23.7,23.7,,reported,u_pcr.u_sync.sync_q[62]$_DFF_P_/CLK to u_config.offset_hold_q[61]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,8,-60.5,,-55.1,60.5,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,1050,-13.1,,23.7,23.7,80.0,pass,u_pcr.u_sync.sync_q[62]$_DFF_P_/CLK to u_config.offset_hold_q[61]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1835,-1.9,,17.3,17.3,,reported,u_config.rate_value_q[7]$_DFFE_PP_/CLK to u_egress.rate_q[3][7]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,195,-13.6,,5.1,13.6,,reported,u_ingress.gen_program[45].remaining_bank_q[0]$_SDFF_PP0_/CLK to u_egress.rate_q[1][6]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,2030,-13.6,,17.3,17.3,80.0,pass,u_config.reply_data_q[54]$_DFFE_PP_/CLK to u_egress.tdata_q[118]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,995,-13.5,,6.2,13.5,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_scheduler.due_head_q[7]$_SDFF_PP0_/CLK
func,typical,crossing_scan,clk_eg,clk_core,195,-6.9,,14.0,14.0,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][6]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1190,-13.5,,14.0,14.0,80.0,pass,u_egress.accumulator_q[1][8]$_DFFE_PP_/CLK to u_ingress.gen_program[45].remaining_bank_q[8]$_SDFF_PP0_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,-8.9,,6.1,8.9,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,83,-4.7,,4.2,4.7,,reported,u_packetizer.u_writer.st_wr_data_q[91]$_DFFE_PP_/CLK to u_egress.capture_q[114]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6113,-8.9,,6.1,8.9,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-2.5,,0.5,2.5,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,83,-4.3,,4.8,4.8,,reported,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,88,-4.3,,4.8,4.8,80.0,pass,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
func,fast,insertion,clk_core,,13531,126.4,144.3,159.0,159.0,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,fast,skew,clk_core,,13531,126.4,144.3,159.0,32.6,80.0,pass,u_config.reply_fifo_q[0][12]$_DFFE_PP_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,fast,insertion,clk_eg,,1363,131.4,137.2,143.9,143.9,420.0,pass,u_egress.capture_q[74]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,131.4,137.2,143.9,12.4,80.0,pass,u_egress.queue_q[0][12]$_DFFE_PP_/CLK to u_egress.capture_q[74]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,132.4,137.8,146.7,146.7,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,skew,clk_pkt,,1999,132.4,137.8,146.7,14.3,80.0,pass,u_packetizer.u_writer.fifo_q[1][69]$_DFFE_PP_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,insertion,clk_stc,,133,140.2,143.8,146.7,146.7,,reported,u_stc.gray_q[55]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,140.2,143.8,146.7,6.5,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.gray_q[55]$_DFF_P_/CLK
func,fast,crossing_data,clk_core,clk_pkt,1718,-21.6,,12.3,21.6,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[24]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,319,-21.5,,10.8,21.5,,reported,u_scheduler.g_program[9].state_q[19]$_SDFF_PP0_/CLK to u_packetizer.au_left_q[4]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,2037,-21.6,,12.3,21.6,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[24]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-6.1,,21.6,21.6,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.release_q[3]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,319,-12.6,,21.2,21.2,,reported,u_pcr.dividend_q[60]$_DFFE_PP_/CLK to u_config.offset_value_q[62]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,8,-49.4,,-44.5,49.4,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,1050,-12.6,,21.6,21.6,80.0,pass,u_packetizer.ring_rd_addr_q[4]$_DFFE_PP_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1835,-2.2,,16.1,16.1,,reported,u_config.rate_value_q[7]$_DFFE_PP_/CLK to u_egress.rate_q[3][7]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,195,-12.9,,5.4,12.9,,reported,u_ingress.gen_program[45].remaining_bank_q[0]$_SDFF_PP0_/CLK to u_egress.rate_q[1][6]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,2030,-12.9,,16.1,16.1,80.0,pass,u_config.reply_data_q[54]$_DFFE_PP_/CLK to u_egress.tdata_q[118]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,995,-12.7,,5.2,12.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_scheduler.due_head_q[7]$_SDFF_PP0_/CLK
func,fast,crossing_scan,clk_eg,clk_core,195,-7.5,,13.3,13.3,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][6]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1190,-12.7,,13.3,13.3,80.0,pass,u_egress.accumulator_q[1][8]$_DFFE_PP_/CLK to u_ingress.gen_program[45].remaining_bank_q[8]$_SDFF_PP0_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,-7.7,,6.6,7.7,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,83,-4.6,,4.8,4.8,,reported,u_packetizer.u_writer.st_wr_data_q[91]$_DFFE_PP_/CLK to u_egress.capture_q[114]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6113,-7.7,,6.6,7.7,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.underruns_q[13]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-3.5,,-0.3,3.5,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,83,-4.8,,4.7,4.8,,reported,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,88,-4.8,,4.7,4.8,80.0,pass,u_egress.capture_q[118]$_DFFE_PP_/CLK to u_pcr.pcr_base_q[12]$_DFF_P_/CLK
shift,slow,insertion,clk_core,,17026,194.7,222.4,244.7,244.7,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,slow,skew,clk_core,,17026,194.7,222.4,244.7,49.9,80.0,pass,u_stc.count_q[59]$_DFF_P_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,typical,insertion,clk_core,,17026,149.8,170.5,188.7,188.7,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,typical,skew,clk_core,,17026,149.8,170.5,188.7,38.9,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,fast,insertion,clk_core,,17026,125.5,142.9,159.0,159.0,350.0,pass,u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,fast,skew,clk_core,,17026,125.5,142.9,159.0,33.5,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_ingress.gen_program[21].occupied_bank_q[3]$_SDFF_PP0_/CLK
