mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,211.1,239.1,278.9,278.9,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
func,slow,skew,clk_core,,16459,211.1,239.1,278.9,67.8,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[117]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1448,202.9,212.0,215.2,215.2,420.0,pass,u_egress.job_count_q[2][4]$_SDFF_PP0_/CLK
func,slow,skew,clk_eg,,1448,202.9,212.0,215.2,12.3,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_egress.job_count_q[2][4]$_SDFF_PP0_/CLK
func,slow,insertion,clk_pkt,,2085,213.2,225.4,235.5,235.5,420.0,pass,u_pcr.step_q[0]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2085,213.2,225.4,235.5,22.3,80.0,pass,u_packetizer.rel_q[1]$_DFFE_PP_/CLK to u_pcr.step_q[0]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,236.3,237.9,243.9,243.9,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,236.3,237.9,243.9,7.6,80.0,pass,u_stc.gray_q[0]$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,211.1,240.4,263.6,27.9,80.0,pass,u_scheduler.u_context.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,219.7,220.9,222.1,5.7,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1780,-39.9,,8.1,39.9,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,23,-26.9,,9.2,26.9,,reported,u_scheduler.g_program[20].state_q[28]$_SDFF_PP0_/CLK to u_packetizer.rel_q[9]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1803,-39.9,,9.2,39.9,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-5.2,,39.7,39.7,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.release_tail_q[5]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,22,-9.0,,38.2,38.2,,reported,u_packetizer.u_writer.previous_q[110]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[52][11]$_DFF_P_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-61.2,,-9.1,61.2,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,753,-9.0,,39.7,39.7,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_eg,1963,-28.3,,-10.2,28.3,,reported,u_config.reply_data_q[3]$_DFFE_PP_/CLK to u_egress.tdata_q[67]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,12,-31.5,,-15.9,31.5,,reported,u_scheduler.remainder_ring_q[18][15]$_DFF_P_/CLK to u_egress.tdata_q[73]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1975,-31.5,,-10.2,31.5,80.0,pass,u_scheduler.remainder_ring_q[18][15]$_DFF_P_/CLK to u_egress.tdata_q[73]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,976,13.4,,32.8,32.8,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_eg,clk_core,13,16.7,,29.1,29.1,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_scheduler.remainder_ring_q[25][8]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,989,13.4,,32.8,32.8,80.0,pass,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,10276,-23.4,,-3.7,23.4,,reported,u_staging.full_q[9][1]$_DFFE_PP_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,3,-11.5,,-4.7,11.5,,reported,u_pcr.pcr_base_q[17]$_DFF_P_/CLK to u_egress.capture_q[140]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,10279,-23.4,,-3.7,23.4,80.0,pass,u_staging.full_q[9][1]$_DFFE_PP_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,173000,2.2,,25.0,25.0,,reported,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,2,9.1,,13.7,13.7,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_staging.reading_q$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_eg,clk_pkt,256,-41.7,,-36.0,41.7,80.0,pass,u_egress.owed_q[14][1]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,173002,2.2,,25.0,25.0,80.0,pass,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,159.9,183.8,214.8,214.8,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
func,typical,skew,clk_core,,16459,159.9,183.8,214.8,54.8,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[117]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1448,153.2,160.5,163.1,163.1,420.0,pass,u_egress.job_count_q[2][4]$_SDFF_PP0_/CLK
func,typical,skew,clk_eg,,1448,153.2,160.5,163.1,9.9,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_egress.job_count_q[2][4]$_SDFF_PP0_/CLK
func,typical,insertion,clk_pkt,,2085,160.2,170.5,180.0,180.0,420.0,pass,u_pcr.step_q[0]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2085,160.2,170.5,180.0,19.8,80.0,pass,u_packetizer.rel_q[1]$_DFFE_PP_/CLK to u_pcr.step_q[0]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,183.8,185.2,191.1,191.1,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,183.8,185.2,191.1,7.3,80.0,pass,u_stc.count_q[33]$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,159.9,189.4,206.7,23.8,80.0,pass,u_scheduler.u_context.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,164.2,165.3,166.4,6.4,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1780,-38.0,,6.5,38.0,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,23,-23.6,,6.7,23.6,,reported,u_scheduler.g_program[20].state_q[28]$_SDFF_PP0_/CLK to u_packetizer.rel_q[9]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1803,-38.0,,6.7,38.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-3.8,,38.0,38.0,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.release_tail_q[5]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,22,-6.4,,31.6,31.6,,reported,u_packetizer.u_writer.previous_q[110]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[52][11]$_DFF_P_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-43.2,,3.3,43.2,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,753,-6.4,,38.0,38.0,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,1963,-25.6,,-11.4,25.6,,reported,u_config.reply_data_q[3]$_DFFE_PP_/CLK to u_egress.tdata_q[67]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,12,-26.6,,-14.3,26.6,,reported,u_scheduler.remainder_ring_q[18][15]$_DFF_P_/CLK to u_egress.tdata_q[73]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1975,-26.6,,-11.4,26.6,80.0,pass,u_scheduler.remainder_ring_q[18][15]$_DFF_P_/CLK to u_egress.tdata_q[73]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,976,11.6,,28.0,28.0,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_eg,clk_core,13,14.8,,24.6,24.6,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_scheduler.remainder_ring_q[25][8]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,989,11.6,,28.0,28.0,80.0,pass,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,10276,-18.4,,-1.5,18.4,,reported,u_staging.full_q[9][1]$_DFFE_PP_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,3,-9.2,,-4.3,9.2,,reported,u_pcr.pcr_base_q[17]$_DFF_P_/CLK to u_egress.capture_q[140]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,10279,-18.4,,-1.5,18.4,80.0,pass,u_staging.full_q[9][1]$_DFFE_PP_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,173000,-0.1,,21.5,21.5,,reported,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,2,6.6,,11.0,11.0,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_staging.reading_q$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_eg,clk_pkt,256,-31.8,,-25.7,31.8,80.0,pass,u_egress.owed_q[14][1]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,173002,-0.1,,21.5,21.5,80.0,pass,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,132.7,154.7,181.1,181.1,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
func,fast,skew,clk_core,,16459,132.7,154.7,181.1,48.4,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[117]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1448,126.9,133.4,136.1,136.1,420.0,pass,u_egress.rate_q[3][4]$_SDFFE_PP0P_/CLK
func,fast,skew,clk_eg,,1448,126.9,133.4,136.1,9.2,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_egress.rate_q[3][4]$_SDFFE_PP0P_/CLK
func,fast,insertion,clk_pkt,,2085,132.5,141.8,151.1,151.1,420.0,pass,u_pcr.step_q[0]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2085,132.5,141.8,151.1,18.6,80.0,pass,u_packetizer.rel_q[1]$_DFFE_PP_/CLK to u_pcr.step_q[0]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,154.5,156.1,161.8,161.8,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,154.5,156.1,161.8,7.4,80.0,pass,u_stc.count_q[33]$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,132.7,162.9,176.7,22.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,134.9,136.0,137.0,7.0,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1780,-36.8,,5.8,36.8,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[99]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,23,-21.9,,6.0,21.9,,reported,u_scheduler.g_program[20].state_q[28]$_SDFF_PP0_/CLK to u_packetizer.rel_q[9]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1803,-36.8,,6.0,36.8,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[99]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-3.1,,36.8,36.8,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.release_tail_q[5]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,22,-5.8,,27.6,27.6,,reported,u_packetizer.u_writer.previous_q[110]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[52][11]$_DFF_P_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-33.6,,9.8,33.6,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,753,-5.8,,36.8,36.8,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1963,-24.3,,-11.2,24.3,,reported,u_config.reply_data_q[3]$_DFFE_PP_/CLK to u_egress.tdata_q[67]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,12,-23.7,,-12.6,23.7,,reported,u_scheduler.remainder_ring_q[18][15]$_DFF_P_/CLK to u_egress.tdata_q[73]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1975,-24.3,,-11.2,24.3,80.0,pass,u_config.reply_data_q[3]$_DFFE_PP_/CLK to u_egress.tdata_q[67]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,976,10.7,,25.8,25.8,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_eg,clk_core,13,13.5,,22.0,22.0,,reported,u_egress.tdest_q[3]$_SDFF_PP0_/CLK to u_scheduler.remainder_ring_q[25][8]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,989,10.7,,25.8,25.8,80.0,pass,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_config.reply_read_q[2]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,10276,-16.6,,0.4,16.6,,reported,u_pcr.pcr_base_q[3]$_DFF_P_/CLK to u_egress.capture_q[74]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,3,-8.2,,-4.4,8.2,,reported,u_pcr.pcr_base_q[17]$_DFF_P_/CLK to u_egress.capture_q[140]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,10279,-16.6,,0.4,16.6,80.0,pass,u_pcr.pcr_base_q[3]$_DFF_P_/CLK to u_egress.capture_q[74]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,173000,-1.7,,20.0,20.0,,reported,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,2,5.5,,9.8,9.8,,reported,u_egress.reply_taken_q$_SDFF_PP0_/CLK to u_staging.reading_q$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_eg,clk_pkt,256,-26.2,,-20.0,26.2,80.0,pass,u_egress.owed_q[14][1]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,173002,-1.7,,20.0,20.0,80.0,pass,u_egress.next_kind_q[0]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[126]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,20125,202.9,235.6,278.9,278.9,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
shift,slow,skew,clk_core,,20125,202.9,235.6,278.9,76.0,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_ingress.spill_q[117]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,211.1,234.4,263.6,28.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,20125,153.2,180.6,214.8,214.8,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
shift,typical,skew,clk_core,,20125,153.2,180.6,214.8,61.5,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_ingress.spill_q[117]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,159.9,182.0,206.7,26.1,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,20125,126.9,151.8,181.1,181.1,350.0,pass,u_ingress.spill_q[117]$_DFF_P_/CLK
shift,fast,skew,clk_core,,20125,126.9,151.8,181.1,54.2,80.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK to u_ingress.spill_q[117]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,132.7,154.6,176.7,25.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
