mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,209.6,230.6,266.5,266.5,350.0,pass,u_ingress.spill_q[17]$_DFF_P_/CLK
func,slow,skew,clk_core,,13531,209.6,230.6,266.5,57.0,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_ingress.spill_q[17]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1363,231.8,236.5,242.3,242.3,420.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,231.8,236.5,242.3,10.5,80.0,pass,u_egress.capture_q[41]$_DFFE_PP_/CLK to u_egress.capture_q[34]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,216.2,224.9,227.7,227.7,420.0,pass,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,1999,216.2,224.9,227.7,11.5,80.0,pass,u_packetizer.job_q[41]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,239.4,242.0,247.9,247.9,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,239.4,242.0,247.9,8.5,80.0,pass,u_stc.count_q[43]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,214.8,237.1,257.8,27.3,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,220.2,222.5,225.4,4.6,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1718,-46.2,,7.5,46.2,,reported,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,12,-18.5,,2.4,18.5,,reported,u_scheduler.u_job_queue.job_q[53]$_DFFE_PP_/CLK to u_packetizer.job_q[43]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1730,-46.2,,7.5,46.2,80.0,pass,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-7.1,,40.7,40.7,,reported,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ring.gen_ram[6].u_ram.u_macro/clk
func,slow,crossing_scan,clk_pkt,clk_core,13,-5.7,,40.9,40.9,,reported,u_packetizer.capture_q[19]$_DFF_P_/CLK to u_scheduler.u_job_queue.g_entry[16].entry[49]$_DFF_P_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-60.2,,-25.0,60.2,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,744,-7.1,,40.9,40.9,80.0,pass,u_packetizer.u_writer.st_wr_data_q[14]$_DFFE_PP_/CLK to u_ingress.out_q[30]$_DFF_P_/CLK
func,slow,crossing_data,clk_core,clk_eg,1835,-5.4,,5.8,5.8,,reported,u_config.reply_data_q[39]$_DFFE_PP_/CLK to u_egress.tdata_q[103]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,5,-4.2,,14.8,14.8,,reported,u_config.reply_fifo_q[3][27]$_DFFE_PP_/CLK to u_egress.capture_q[33]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1840,-5.4,,14.8,14.8,80.0,pass,u_scheduler.g_program[16].state_q[55]$_SDFF_PP0_/CLK to u_egress.underruns_q[3]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,1010,-8.9,,3.9,8.9,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_eg,clk_core,4,-5.6,,23.6,23.6,,reported,u_egress.tdata_q[34]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[7][13]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1014,-8.9,,23.6,23.6,80.0,pass,u_egress.capture_q[90]$_DFFE_PP_/CLK to u_ingress.spill_q[13]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,7.7,,21.9,21.9,,reported,u_staging.g_sram[0].u_ram.u_macro/clk to u_egress.capture_q[41]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,2,12.2,,14.0,14.0,,reported,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK to u_egress.capture_q[55]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6032,7.7,,21.9,21.9,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_egress.capture_q[41]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-13.9,,-11.8,13.9,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-17.0,,-13.9,17.0,,reported,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,8,-17.0,,-11.8,17.0,80.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,156.0,176.1,207.8,207.8,350.0,pass,u_scheduler.g_program[43].words_written_q[1]$_SDFFE_PP0P_/CLK
func,typical,skew,clk_core,,13531,156.0,176.1,207.8,51.8,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_scheduler.g_program[43].words_written_q[1]$_SDFFE_PP0P_/CLK
func,typical,insertion,clk_eg,,1363,178.9,182.6,188.2,188.2,420.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,178.9,182.6,188.2,9.4,80.0,pass,u_egress.capture_q[41]$_DFFE_PP_/CLK to u_egress.capture_q[34]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,165.6,172.9,176.1,176.1,420.0,pass,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,1999,165.6,172.9,176.1,10.4,80.0,pass,u_packetizer.job_q[41]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,185.3,188.2,194.9,194.9,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,185.3,188.2,194.9,9.6,80.0,pass,u_stc.count_q[43]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,160.8,187.5,206.9,30.8,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,167.0,169.2,171.9,5.9,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1718,-41.1,,1.5,41.1,,reported,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,12,-13.7,,5.3,13.7,,reported,u_scheduler.u_job_queue.job_q[53]$_DFFE_PP_/CLK to u_packetizer.job_q[43]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1730,-41.1,,5.3,41.1,80.0,pass,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-1.1,,36.5,36.5,,reported,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ring.gen_ram[6].u_ram.u_macro/clk
func,typical,crossing_scan,clk_pkt,clk_core,13,-4.7,,31.7,31.7,,reported,u_packetizer.capture_q[19]$_DFF_P_/CLK to u_scheduler.u_job_queue.g_entry[16].entry[49]$_DFF_P_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-46.5,,-7.4,46.5,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,744,-4.7,,36.5,36.5,80.0,pass,u_packetizer.rel_q[18]$_DFFE_PP_/CLK to u_scheduler.release_head_q[18]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1835,-4.1,,7.7,7.7,,reported,u_config.reply_data_q[39]$_DFFE_PP_/CLK to u_egress.tdata_q[103]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,5,-1.8,,15.8,15.8,,reported,u_config.reply_fifo_q[3][27]$_DFFE_PP_/CLK to u_egress.capture_q[33]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1840,-4.1,,15.8,15.8,80.0,pass,u_scheduler.g_program[16].state_q[55]$_SDFF_PP0_/CLK to u_egress.underruns_q[3]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,1010,-9.7,,1.5,9.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[127]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_eg,clk_core,4,-6.0,,18.1,18.1,,reported,u_egress.tdata_q[34]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[7][13]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1014,-9.7,,18.1,18.1,80.0,pass,u_egress.capture_q[90]$_DFFE_PP_/CLK to u_ingress.spill_q[13]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,7.9,,21.1,21.1,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[12][4]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,2,10.0,,12.1,12.1,,reported,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK to u_egress.capture_q[55]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6032,7.9,,21.1,21.1,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[12][4]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-11.9,,-10.1,11.9,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-14.9,,-11.8,14.9,,reported,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,8,-14.9,,-10.1,14.9,80.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,127.5,147.5,182.1,182.1,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,skew,clk_core,,13531,127.5,147.5,182.1,54.6,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,insertion,clk_eg,,1363,150.2,153.7,159.2,159.2,420.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,150.2,153.7,159.2,8.9,80.0,pass,u_egress.capture_q[41]$_DFFE_PP_/CLK to u_egress.capture_q[34]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,138.4,145.2,148.7,148.7,420.0,pass,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,1999,138.4,145.2,148.7,10.3,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk to u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,155.6,158.6,165.9,165.9,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,155.6,158.6,165.9,10.2,80.0,pass,u_stc.count_q[43]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,132.4,162.2,182.1,34.5,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,138.4,140.6,143.2,6.8,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1718,-39.9,,2.0,39.9,,reported,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,12,-12.4,,6.9,12.4,,reported,u_scheduler.u_job_queue.job_q[53]$_DFFE_PP_/CLK to u_packetizer.job_q[43]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1730,-39.9,,6.9,39.9,80.0,pass,u_scheduler.u_job_queue.job_valid_q$_DFFE_PP_/CLK to u_packetizer.job_q[41]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-2.1,,38.1,38.1,,reported,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.out_valid_q$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,13,-4.2,,26.8,26.8,,reported,u_packetizer.capture_q[19]$_DFF_P_/CLK to u_scheduler.u_job_queue.g_entry[16].entry[49]$_DFF_P_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-39.4,,4.3,39.4,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,744,-4.2,,38.1,38.1,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1835,-5.1,,8.3,8.3,,reported,u_config.reply_data_q[39]$_DFFE_PP_/CLK to u_egress.tdata_q[103]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,5,-2.3,,15.9,15.9,,reported,u_config.reply_fifo_q[3][27]$_DFFE_PP_/CLK to u_egress.capture_q[33]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1840,-5.1,,15.9,15.9,80.0,pass,u_scheduler.g_program[16].state_q[55]$_SDFF_PP0_/CLK to u_egress.underruns_q[3]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,1010,-9.4,,2.0,9.4,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[127]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_eg,clk_core,4,-5.1,,15.3,15.3,,reported,u_egress.tdata_q[34]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[7][13]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1014,-9.4,,15.3,15.3,80.0,pass,u_egress.capture_q[90]$_DFFE_PP_/CLK to u_ingress.spill_q[13]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,6.8,,20.6,20.6,,reported,u_staging.read_index_q[3]$_DFFE_PP_/CLK to u_egress.job_count_q[12][4]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,2,8.3,,10.9,10.9,,reported,u_packetizer.u_writer.st_wr_data_q[55]$_DFFE_PP_/CLK to u_egress.capture_q[55]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6032,6.8,,20.6,20.6,80.0,pass,u_staging.read_index_q[3]$_DFFE_PP_/CLK to u_egress.job_count_q[12][4]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-10.8,,-8.9,10.8,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-13.5,,-10.3,13.5,,reported,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,8,-13.5,,-8.9,13.5,80.0,pass,u_egress.capture_q[34]$_DFFE_PP_/CLK to u_pcr.step_q[1]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17026,209.6,230.3,266.5,266.5,350.0,pass,u_ingress.spill_q[17]$_DFF_P_/CLK
shift,slow,skew,clk_core,,17026,209.6,230.3,266.5,57.0,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_ingress.spill_q[17]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,214.8,232.6,257.8,27.6,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,17026,156.0,176.2,207.8,207.8,350.0,pass,u_scheduler.g_program[43].words_written_q[1]$_SDFFE_PP0P_/CLK
shift,typical,skew,clk_core,,17026,156.0,176.2,207.8,51.8,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_scheduler.g_program[43].words_written_q[1]$_SDFFE_PP0P_/CLK
shift,typical,sram_offset,clk_core,,13,160.8,181.9,206.9,30.7,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,17026,127.5,147.7,182.1,182.1,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,skew,clk_core,,17026,127.5,147.7,182.1,54.6,80.0,pass,u_scheduler.g_program[15].state_q[82]$_SDFF_PP0_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,sram_offset,clk_core,,13,132.4,155.5,182.1,34.4,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
