mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,211.2,231.1,258.6,258.6,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,slow,skew,clk_core,,13531,211.2,231.1,258.6,47.4,80.0,pass,u_scheduler.g_program[31].ends_written_q[2]$_SDFFE_PP0P_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,slow,insertion,clk_eg,,1448,201.3,208.2,211.7,211.7,420.0,pass,u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,slow,skew,clk_eg,,1448,201.3,208.2,211.7,10.4,80.0,pass,u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK to u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,slow,insertion,clk_pkt,,2069,211.0,219.1,229.2,229.2,420.0,pass,u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2069,211.0,219.1,229.2,18.2,80.0,pass,u_staging.write_index_q[15]$_DFFE_PP_/CLK to u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,237.1,239.6,243.5,243.5,,reported,u_stc.gray_q[7]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,237.1,239.6,243.5,6.4,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.gray_q[7]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,214.0,230.2,248.4,17.3,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,214.4,218.3,221.4,4.7,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1762,-37.2,,6.0,37.2,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,24,-36.4,,3.8,36.4,,reported,u_scheduler.g_program[34].state_q[54]$_SDFF_PP0_/CLK to u_packetizer.u_writer.fifo_q[0][11]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1786,-37.2,,6.0,37.2,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-4.7,,34.0,34.0,,reported,u_packetizer.rel_q[36]$_DFFE_PP_/CLK to u_ingress.release_program_q[3]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,23,-0.7,,30.8,30.8,,reported,u_pcr.dividend_q[10]$_DFFE_PP_/CLK to u_config.reply_data_q[32]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-59.0,,-21.1,59.0,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,754,-4.7,,34.0,34.0,80.0,pass,u_packetizer.rel_q[36]$_DFFE_PP_/CLK to u_ingress.release_program_q[3]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1963,-40.7,,-4.0,40.7,,reported,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,12,-40.4,,-4.9,40.4,,reported,u_scheduler.g_program[32].state_q[60]$_SDFF_PP0_/CLK to u_egress.tdata_q[57]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1975,-40.7,,-4.0,40.7,80.0,pass,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,976,4.2,,34.6,34.6,,reported,u_egress.waiting_q[0][2]$_SDFFE_PP0P_/CLK to u_scheduler.due_next_q[6]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_eg,clk_core,13,5.5,,36.0,36.0,,reported,u_egress.accumulator_q[1][8]$_SDFFE_PP0P_/CLK to u_scheduler.due_next_q[4]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,989,4.2,,36.0,36.0,80.0,pass,u_egress.tkeep_q[8]$_SDFF_PP0_/CLK to u_scheduler.mb_rate_q[8]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,10244,-24.4,,-2.6,24.4,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,4,-14.6,,-9.4,14.6,,reported,u_pcr.dividend_q[40]$_DFFE_PP_/CLK to u_egress.owed_q[0][0]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,10248,-24.4,,-2.6,24.4,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,173000,-0.7,,23.7,23.7,,reported,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,13.2,,18.9,18.9,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_packetizer.u_writer.previous_q[74]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_eg,clk_pkt,256,-45.4,,-28.9,45.4,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,173003,-0.7,,23.7,23.7,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,162.1,177.2,198.7,198.7,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,typical,skew,clk_core,,13531,162.1,177.2,198.7,36.6,80.0,pass,u_scheduler.g_program[31].ends_written_q[2]$_SDFFE_PP0P_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,typical,insertion,clk_eg,,1448,151.5,158.4,162.3,162.3,420.0,pass,u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,typical,skew,clk_eg,,1448,151.5,158.4,162.3,10.8,80.0,pass,u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK to u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,typical,insertion,clk_pkt,,2069,156.6,164.7,175.3,175.3,420.0,pass,u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2069,156.6,164.7,175.3,18.7,80.0,pass,u_packetizer.u_writer.fifo_q[1][58]$_DFFE_PP_/CLK to u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,182.2,184.7,188.6,188.6,,reported,u_stc.gray_q[7]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,182.2,184.7,188.6,6.4,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.gray_q[7]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,162.6,179.3,191.6,14.7,80.0,pass,u_scheduler.u_context.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,159.6,163.3,166.4,5.2,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1762,-34.8,,2.7,34.8,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,24,-33.1,,0.5,33.1,,reported,u_scheduler.g_program[34].state_q[54]$_SDFF_PP0_/CLK to u_packetizer.u_writer.fifo_q[0][11]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1786,-34.8,,2.7,34.8,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-0.4,,31.6,31.6,,reported,u_packetizer.rel_q[36]$_DFFE_PP_/CLK to u_ingress.release_program_q[3]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,23,0.1,,27.0,27.0,,reported,u_pcr.dividend_q[10]$_DFFE_PP_/CLK to u_config.reply_data_q[32]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-41.2,,-8.4,41.2,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,754,-0.4,,31.6,31.6,80.0,pass,u_packetizer.rel_q[36]$_DFFE_PP_/CLK to u_ingress.release_program_q[3]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1963,-35.7,,-3.6,35.7,,reported,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,12,-34.3,,-4.3,34.3,,reported,u_scheduler.g_program[32].state_q[60]$_SDFF_PP0_/CLK to u_egress.tdata_q[57]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1975,-35.7,,-3.6,35.7,80.0,pass,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,976,3.1,,27.8,27.8,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[39]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_eg,clk_core,13,4.9,,30.9,30.9,,reported,u_egress.accumulator_q[1][8]$_SDFFE_PP0P_/CLK to u_scheduler.due_next_q[4]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,989,3.1,,30.9,30.9,80.0,pass,u_egress.tkeep_q[8]$_SDFF_PP0_/CLK to u_scheduler.mb_rate_q[8]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,10244,-20.3,,2.0,20.3,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,4,-9.9,,-4.4,9.9,,reported,u_pcr.dividend_q[40]$_DFFE_PP_/CLK to u_egress.owed_q[0][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,10248,-20.3,,2.0,20.3,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,173000,-5.3,,18.8,18.8,,reported,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,8.0,,14.5,14.5,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_packetizer.u_writer.previous_q[74]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_eg,clk_pkt,256,-36.9,,-20.2,36.9,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,173003,-5.3,,18.8,18.8,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,134.4,148.6,167.1,167.1,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,fast,skew,clk_core,,13531,134.4,148.6,167.1,32.7,80.0,pass,u_config.rate_q[39]$_SDFFE_PP0P_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
func,fast,insertion,clk_eg,,1448,124.8,132.3,136.4,136.4,420.0,pass,u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,fast,skew,clk_eg,,1448,124.8,132.3,136.4,11.6,80.0,pass,u_egress.capture_q[160]$_DFFE_PP_/CLK to u_egress.job_count_q[5][5]$_SDFF_PP0_/CLK
func,fast,insertion,clk_pkt,,2069,127.6,136.0,147.0,147.0,420.0,pass,u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2069,127.6,136.0,147.0,19.4,80.0,pass,u_packetizer.u_writer.fifo_q[1][58]$_DFFE_PP_/CLK to u_pcr.dividend_q[10]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,152.2,154.8,158.7,158.7,,reported,u_stc.gray_q[7]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,152.2,154.8,158.7,6.4,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.gray_q[7]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,135.0,152.7,161.7,13.6,80.0,pass,u_scheduler.u_context.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,130.5,134.2,137.2,5.6,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1762,-34.0,,1.4,34.0,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,24,-31.2,,-1.0,31.2,,reported,u_scheduler.g_program[34].state_q[54]$_SDFF_PP0_/CLK to u_packetizer.u_writer.fifo_q[0][11]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1786,-34.0,,1.4,34.0,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[11]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,1.7,,30.7,30.7,,reported,u_packetizer.rel_q[36]$_DFFE_PP_/CLK to u_ingress.release_program_q[3]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,23,0.5,,25.2,25.2,,reported,u_pcr.dividend_q[10]$_DFFE_PP_/CLK to u_config.reply_data_q[32]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-31.9,,-1.2,31.9,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,754,0.5,,30.7,30.7,80.0,pass,u_packetizer.ring_rd_addr_q[5]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1963,-32.7,,-3.1,32.7,,reported,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,12,-30.8,,-3.8,30.8,,reported,u_scheduler.g_program[32].state_q[60]$_SDFF_PP0_/CLK to u_egress.tdata_q[57]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1975,-32.7,,-3.1,32.7,80.0,pass,u_config.reply_data_q[24]$_DFFE_PP_/CLK to u_egress.tdata_q[88]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,976,1.3,,23.8,23.8,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[39]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_eg,clk_core,13,4.1,,27.5,27.5,,reported,u_egress.owed_q[15][1]$_SDFFE_PP0P_/CLK to u_config.staging_q[179]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,989,1.3,,27.5,27.5,80.0,pass,u_egress.tkeep_q[8]$_SDFF_PP0_/CLK to u_scheduler.mb_rate_q[8]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,10244,-18.0,,4.8,18.0,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,4,-7.3,,-1.7,7.3,,reported,u_pcr.dividend_q[40]$_DFFE_PP_/CLK to u_egress.owed_q[0][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,10248,-18.0,,4.8,18.0,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,173000,-7.9,,16.0,16.0,,reported,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,5.0,,12.1,12.1,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_packetizer.u_writer.previous_q[74]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_eg,clk_pkt,256,-32.5,,-15.5,32.5,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,173003,-7.9,,16.0,16.0,80.0,pass,u_egress.owed_q[5][2]$_SDFFE_PP0P_/CLK to u_staging.write_index_q[15]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17181,201.3,227.6,258.6,258.6,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,slow,skew,clk_core,,17181,201.3,227.6,258.6,57.3,80.0,pass,u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,slow,sram_offset,clk_core,,13,214.0,226.5,248.4,20.7,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,17181,151.5,174.1,198.7,198.7,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,typical,skew,clk_core,,17181,151.5,174.1,198.7,47.2,80.0,pass,u_egress.job_count_q[9][1]$_SDFF_PP0_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,typical,sram_offset,clk_core,,13,159.6,174.4,191.6,17.5,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,17181,124.8,145.7,167.1,167.1,350.0,pass,u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,fast,skew,clk_core,,17181,124.8,145.7,167.1,42.3,80.0,pass,u_egress.capture_q[160]$_DFFE_PP_/CLK to u_scheduler.winner_index_q[0]$_SDFFE_PP0P_/CLK
shift,fast,sram_offset,clk_core,,13,130.5,147.0,161.7,16.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
