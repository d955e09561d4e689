mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,228.0,248.6,290.3,290.3,350.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,skew,clk_core,,16459,228.0,248.6,290.3,62.3,80.0,pass,u_scheduler.remainder_ring_q[51][6]$_DFF_P_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,insertion,clk_eg,,1363,229.7,246.2,251.6,251.6,420.0,pass,u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,229.7,246.2,251.6,22.0,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,211.6,235.0,246.7,246.7,420.0,pass,u_packetizer.u_writer.start_offset_q[6]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,1999,211.6,235.0,246.7,35.0,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_packetizer.u_writer.start_offset_q[6]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,255.8,257.4,258.7,258.7,,reported,u_stc.count_q[8]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,255.8,257.4,258.7,2.9,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.count_q[8]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,244.8,280.4,290.3,41.7,80.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,237.0,240.6,244.5,9.5,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1718,-78.7,,10.4,78.7,,reported,u_ring.gen_ram[1].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,29,-36.2,,16.2,36.2,,reported,u_scheduler.g_program[44].state_q[9]$_SDFF_PP0_/CLK to u_packetizer.capture_q[17]$_DFF_P_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1747,-78.7,,16.2,78.7,80.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-13.9,,75.5,75.5,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.spill_valid_q$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,29,-14.1,,36.4,36.4,,reported,u_pcr.pcr_base_q[5]$_DFF_P_/CLK to u_config.reply_fifo_q[0][72]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-78.6,,19.4,78.6,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,760,-14.1,,75.5,75.5,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_eg,1835,-10.7,,19.2,19.2,,reported,u_config.rate_valid_q$_DFFE_PP_/CLK to u_egress.rate_q[1][7]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,18,-24.2,,14.7,24.2,,reported,u_ingress.out_q[88]$_DFF_P_/CLK to u_egress.accumulator_q[5][14]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1853,-24.2,,19.2,24.2,80.0,pass,u_ingress.out_q[88]$_DFF_P_/CLK to u_egress.accumulator_q[5][14]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,1010,-17.3,,25.5,25.5,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_eg,clk_core,18,-14.8,,23.2,23.2,,reported,u_egress.waiting_q[0][13]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[20][8]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1028,-17.3,,25.5,25.5,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,-15.4,,12.2,15.4,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,1,6.6,,6.6,6.6,,reported,u_packetizer.u_writer.st_wr_data_q[48]$_DFFE_PP_/CLK to u_egress.capture_q[90]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6031,-15.4,,12.2,15.4,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-8.6,,-7.9,8.6,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,1,3.4,,3.4,3.4,,reported,u_egress.capture_q[4]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[38]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,6,-8.6,,3.4,8.6,80.0,pass,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,172.3,189.4,223.9,223.9,350.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
func,typical,skew,clk_core,,16459,172.3,189.4,223.9,51.6,80.0,pass,u_config.reply_fifo_q[2][80]$_DFFE_PP_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
func,typical,insertion,clk_eg,,1363,176.0,189.6,194.2,194.2,420.0,pass,u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,176.0,189.6,194.2,18.2,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,159.3,182.9,194.5,194.5,420.0,pass,u_packetizer.ring_rd_addr_q[6]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,1999,159.3,182.9,194.5,35.2,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_packetizer.ring_rd_addr_q[6]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,196.9,198.6,200.0,200.0,,reported,u_stc.count_q[8]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,196.9,198.6,200.0,3.1,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.count_q[8]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,186.6,216.7,223.9,34.6,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,183.1,186.4,190.1,7.2,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1718,-64.6,,14.7,64.6,,reported,u_ring.gen_ram[2].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,29,-28.9,,20.0,28.9,,reported,u_scheduler.g_program[44].state_q[9]$_SDFF_PP0_/CLK to u_packetizer.capture_q[17]$_DFF_P_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1747,-64.6,,20.0,64.6,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-15.6,,61.4,61.4,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.spill_valid_q$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,29,-17.9,,26.9,26.9,,reported,u_pcr.pcr_base_q[5]$_DFF_P_/CLK to u_config.reply_fifo_q[0][72]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-65.3,,21.1,65.3,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,760,-17.9,,61.4,61.4,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,1835,-8.7,,18.6,18.6,,reported,u_config.rate_valid_q$_DFFE_PP_/CLK to u_egress.rate_q[1][7]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,18,-17.8,,14.8,17.8,,reported,u_ingress.spill_q[113]$_DFF_P_/CLK to u_egress.queue_q[5][4]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1853,-17.8,,18.6,18.6,80.0,pass,u_config.reply_data_q[72]$_DFFE_PP_/CLK to u_egress.tdata_q[13]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,1010,-16.7,,21.2,21.2,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_eg,clk_core,18,-13.2,,19.3,19.3,,reported,u_egress.waiting_q[0][13]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[20][8]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1028,-16.7,,21.2,21.2,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,-16.6,,9.3,16.6,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,1,2.7,,2.7,2.7,,reported,u_packetizer.u_writer.st_wr_data_q[48]$_DFFE_PP_/CLK to u_egress.capture_q[90]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6031,-16.6,,9.3,16.6,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-3.6,,-3.0,3.6,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,1,6.9,,6.9,6.9,,reported,u_egress.capture_q[4]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[38]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,6,-3.6,,6.9,6.9,80.0,pass,u_egress.capture_q[4]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[38]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,142.2,157.6,190.8,190.8,350.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
func,fast,skew,clk_core,,16459,142.2,157.6,190.8,48.5,80.0,pass,u_config.reply_fifo_q[2][80]$_DFFE_PP_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
func,fast,insertion,clk_eg,,1363,147.4,159.3,163.6,163.6,420.0,pass,u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,147.4,159.3,163.6,16.2,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.accumulator_q[2][8]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,131.6,155.5,167.3,167.3,420.0,pass,u_packetizer.ring_rd_addr_q[6]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,1999,131.6,155.5,167.3,35.7,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_packetizer.ring_rd_addr_q[6]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,164.4,166.2,167.9,167.9,,reported,u_stc.count_q[8]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,164.4,166.2,167.9,3.5,80.0,pass,u_stc.gray_q[49]$_DFF_P_/CLK to u_stc.count_q[8]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,155.2,183.0,190.8,33.2,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,154.5,157.7,161.3,5.8,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1718,-59.2,,18.0,59.2,,reported,u_ring.gen_ram[2].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,29,-24.4,,22.5,24.4,,reported,u_scheduler.g_program[44].state_q[9]$_SDFF_PP0_/CLK to u_packetizer.capture_q[17]$_DFF_P_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1747,-59.2,,22.5,59.2,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-17.6,,56.0,56.0,,reported,u_packetizer.rel_valid_q$_SDFF_PP0_/CLK to u_scheduler.release_head_q[4]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,29,-20.6,,20.9,20.9,,reported,u_pcr.pcr_base_q[5]$_DFF_P_/CLK to u_config.reply_fifo_q[0][72]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-58.8,,24.1,58.8,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,760,-20.6,,56.0,56.0,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1835,-7.5,,18.2,18.2,,reported,u_config.rate_valid_q$_DFFE_PP_/CLK to u_egress.rate_q[1][7]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,18,-14.9,,14.8,14.9,,reported,u_ingress.spill_q[113]$_DFF_P_/CLK to u_egress.queue_q[5][4]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1853,-14.9,,18.2,18.2,80.0,pass,u_config.reply_data_q[72]$_DFFE_PP_/CLK to u_egress.tdata_q[13]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,1010,-16.4,,18.8,18.8,,reported,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_eg,clk_core,18,-12.4,,17.1,17.1,,reported,u_egress.waiting_q[0][13]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[20][8]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1028,-16.4,,18.8,18.8,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.reply_read_q[1]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,-17.9,,7.5,17.9,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,1,0.3,,0.3,0.3,,reported,u_packetizer.u_writer.st_wr_data_q[48]$_DFFE_PP_/CLK to u_egress.capture_q[90]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6031,-17.9,,7.5,17.9,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-0.5,,0.2,0.5,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,1,9.4,,9.4,9.4,,reported,u_egress.capture_q[4]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[38]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,6,-0.5,,9.4,9.4,80.0,pass,u_egress.capture_q[4]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[38]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,19954,211.6,247.0,290.3,290.3,350.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk
shift,slow,skew,clk_core,,19954,211.6,247.0,290.3,78.7,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
shift,slow,sram_offset,clk_core,,13,237.0,268.1,290.3,43.4,80.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,19954,159.3,188.7,223.9,223.9,350.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
shift,typical,skew,clk_core,,19954,159.3,188.7,223.9,64.6,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
shift,typical,sram_offset,clk_core,,13,183.1,207.4,223.9,35.3,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,19954,131.6,157.4,190.8,190.8,350.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
shift,fast,skew,clk_core,,19954,131.6,157.4,190.8,59.2,80.0,pass,u_packetizer.capture_q[62]$_DFF_P_/CLK to u_ring.gen_ram[2].u_ram.u_macro/clk
shift,fast,sram_offset,clk_core,,13,154.5,175.2,190.8,33.4,80.0,pass,u_ring.gen_ram[2].u_ram.u_macro/clk
