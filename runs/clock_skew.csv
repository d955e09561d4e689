mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,206.5,236.6,261.8,261.8,350.0,pass,u_ingress.gen_program[45].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,slow,skew,clk_core,,13531,206.5,236.6,261.8,55.3,80.0,pass,u_config.staging_q[64]$_SDFFE_PP0P_/CLK to u_ingress.gen_program[45].occupied_bank_q[3]$_SDFF_PP0_/CLK
func,slow,insertion,clk_eg,,1363,203.1,211.7,220.2,220.2,420.0,pass,u_egress.capture_q[156]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,203.1,211.7,220.2,17.0,80.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK to u_egress.capture_q[156]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,212.6,218.0,230.1,230.1,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,skew,clk_pkt,,1999,212.6,218.0,230.1,17.6,80.0,pass,u_pcr.count_q[50]$_DFF_P_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,insertion,clk_stc,,133,210.3,213.8,225.5,225.5,,reported,u_stc.count_q[53]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,210.3,213.8,225.5,15.1,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_stc.count_q[53]$_DFF_P_/CLK
func,slow,crossing_data,clk_core,clk_pkt,1718,-32.8,,3.9,32.8,,reported,u_config.offset_value_q[45]$_DFFE_PP_/CLK to u_pcr.dividend_q[45]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,30,-38.0,,-1.3,38.0,,reported,u_scheduler.g_program[18].state_q[58]$_SDFF_PP0_/CLK to u_pcr.u_sync.sync_q[26]$_DFF_P_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1748,-38.0,,3.9,38.0,80.0,pass,u_scheduler.g_program[18].state_q[58]$_SDFF_PP0_/CLK to u_pcr.u_sync.sync_q[26]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-4.1,,32.7,32.7,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,29,-0.9,,32.7,32.7,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[3][11]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,8,-74.9,,-65.2,74.9,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,760,-4.1,,32.7,32.7,80.0,pass,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_core,clk_eg,1835,-32.8,,5.2,32.8,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[12][1]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,12,-34.5,,-17.6,34.5,,reported,u_ingress.port_beat_q[43]$_DFF_P_/CLK to u_egress.accumulator_q[9][6]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1847,-34.5,,5.2,34.5,80.0,pass,u_ingress.port_beat_q[43]$_DFF_P_/CLK to u_egress.accumulator_q[9][6]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,995,-4.3,,40.9,40.9,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_eg,clk_core,14,5.3,,34.9,34.9,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_clock_gen.u_reset_sync.sync_q[0]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1009,-4.3,,40.9,40.9,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,-22.5,,5.1,22.5,,reported,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,3,-7.8,,0.4,7.8,,reported,u_packetizer.u_writer.st_wr_data_q[37]$_DFFE_PP_/CLK to u_egress.capture_q[68]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6033,-22.5,,5.1,22.5,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,0.0,,2.3,2.3,,reported,u_egress.next_stream_q[1]$_DFFE_PP_/CLK to u_staging.start_stream_q[1]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,2,-3.3,,2.6,3.3,,reported,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,7,-3.3,,2.6,3.3,80.0,pass,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,158.1,180.0,202.0,202.0,350.0,pass,u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
func,typical,skew,clk_core,,13531,158.1,180.0,202.0,43.9,80.0,pass,u_config.staging_q[64]$_SDFFE_PP0P_/CLK to u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
func,typical,insertion,clk_eg,,1363,153.8,161.8,170.0,170.0,420.0,pass,u_egress.capture_q[156]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,153.8,161.8,170.0,16.2,80.0,pass,u_egress.accumulator_q[12][6]$_DFFE_PP_/CLK to u_egress.capture_q[156]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,162.2,167.1,177.7,177.7,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,skew,clk_pkt,,1999,162.2,167.1,177.7,15.4,80.0,pass,u_packetizer.u_writer.previous_q[38]$_DFFE_PP_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,insertion,clk_stc,,133,163.1,166.4,177.0,177.0,,reported,u_stc.count_q[53]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,163.1,166.4,177.0,13.8,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_stc.count_q[53]$_DFF_P_/CLK
func,typical,crossing_data,clk_core,clk_pkt,1718,-27.3,,4.4,27.3,,reported,u_config.offset_value_q[45]$_DFFE_PP_/CLK to u_pcr.dividend_q[45]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,30,-27.9,,0.6,27.9,,reported,u_config.offset_hold_q[23]$_DFFE_PP_/CLK to u_pcr.prefix_q[47]$_DFF_P_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1748,-27.9,,4.4,27.9,80.0,pass,u_config.offset_hold_q[23]$_DFFE_PP_/CLK to u_pcr.prefix_q[47]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-4.9,,27.1,27.1,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,29,-1.8,,27.1,27.1,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[3][11]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,8,-57.4,,-49.0,57.4,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,760,-4.9,,27.1,27.1,80.0,pass,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_core,clk_eg,1835,-27.3,,5.5,27.3,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[12][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,12,-27.2,,-13.2,27.2,,reported,u_ingress.port_beat_q[43]$_DFF_P_/CLK to u_egress.accumulator_q[9][6]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1847,-27.3,,5.5,27.3,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[12][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,995,-4.4,,33.8,33.8,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,typical,crossing_scan,clk_eg,clk_core,14,2.4,,28.8,28.8,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_clock_gen.u_reset_sync.sync_q[0]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1009,-4.4,,33.8,33.8,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,-18.4,,4.9,18.4,,reported,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,3,-6.1,,0.3,6.1,,reported,u_packetizer.u_writer.st_wr_data_q[37]$_DFFE_PP_/CLK to u_egress.capture_q[68]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6033,-18.4,,4.9,18.4,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-0.1,,2.3,2.3,,reported,u_egress.next_stream_q[1]$_DFFE_PP_/CLK to u_staging.start_stream_q[1]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,2,-3.6,,2.5,3.6,,reported,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,7,-3.6,,2.5,3.6,80.0,pass,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,132.1,150.2,170.8,170.8,350.0,pass,u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
func,fast,skew,clk_core,,13531,132.1,150.2,170.8,38.7,80.0,pass,u_config.staging_q[64]$_SDFFE_PP0P_/CLK to u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
func,fast,insertion,clk_eg,,1363,127.2,135.4,143.3,143.3,420.0,pass,u_egress.capture_q[156]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,127.2,135.4,143.3,16.1,80.0,pass,u_egress.accumulator_q[12][6]$_DFFE_PP_/CLK to u_egress.capture_q[156]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,134.4,139.9,149.8,149.8,420.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,skew,clk_pkt,,1999,134.4,139.9,149.8,15.4,80.0,pass,u_packetizer.u_writer.previous_q[38]$_DFFE_PP_/CLK to u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,insertion,clk_stc,,133,137.2,140.4,150.3,150.3,,reported,u_stc.count_q[53]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,137.2,140.4,150.3,13.1,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_stc.count_q[53]$_DFF_P_/CLK
func,fast,crossing_data,clk_core,clk_pkt,1718,-25.5,,4.9,25.5,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[122]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,30,-25.6,,1.3,25.6,,reported,u_config.offset_hold_q[23]$_DFFE_PP_/CLK to u_pcr.prefix_q[47]$_DFF_P_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1748,-25.6,,4.9,25.6,80.0,pass,u_config.offset_hold_q[23]$_DFFE_PP_/CLK to u_pcr.prefix_q[47]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-5.5,,25.6,25.6,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,29,-2.1,,24.7,24.7,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.reply_fifo_q[3][11]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,8,-47.2,,-38.9,47.2,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,760,-5.5,,25.6,25.6,80.0,pass,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[5]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_core,clk_eg,1835,-24.6,,5.8,24.6,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[12][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,12,-23.2,,-11.6,23.2,,reported,u_ingress.port_beat_q[43]$_DFF_P_/CLK to u_egress.accumulator_q[9][6]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1847,-24.6,,5.8,24.6,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[12][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,995,-4.5,,30.2,30.2,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,fast,crossing_scan,clk_eg,clk_core,14,0.7,,25.4,25.4,,reported,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_clock_gen.u_reset_sync.sync_q[0]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1009,-4.5,,30.2,30.2,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,-16.4,,5.3,16.4,,reported,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,3,-5.3,,0.3,5.3,,reported,u_packetizer.u_writer.st_wr_data_q[37]$_DFFE_PP_/CLK to u_egress.capture_q[68]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6033,-16.4,,5.3,16.4,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk to u_egress.capture_q[122]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-0.2,,2.3,2.3,,reported,u_egress.next_stream_q[1]$_DFFE_PP_/CLK to u_staging.start_stream_q[1]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,2,-4.3,,2.5,4.3,,reported,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,7,-4.3,,2.5,4.3,80.0,pass,u_egress.job_count_q[13][1]$_SDFFE_PP0P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17026,191.6,232.1,261.8,261.8,350.0,pass,u_ingress.gen_program[45].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,slow,skew,clk_core,,17026,191.6,232.1,261.8,70.2,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_ingress.gen_program[45].occupied_bank_q[3]$_SDFF_PP0_/CLK
shift,typical,insertion,clk_core,,17026,147.2,176.8,202.0,202.0,350.0,pass,u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
shift,typical,skew,clk_core,,17026,147.2,176.8,202.0,54.8,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
shift,fast,insertion,clk_core,,17026,123.1,147.6,170.8,170.8,350.0,pass,u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
shift,fast,skew,clk_core,,17026,123.1,147.6,170.8,47.7,80.0,pass,u_stc.gray_q[20]$_DFF_P_/CLK to u_ingress.gen_program[22].occupied_bank_q[0]$_SDFF_PP0_/CLK
