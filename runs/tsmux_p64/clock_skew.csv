mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,215.7,240.0,286.1,286.1,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,skew,clk_core,,16459,215.7,240.0,286.1,70.4,80.0,pass,u_scheduler.remainder_ring_q[51][18]$_DFF_P_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,insertion,clk_eg,,1464,210.9,216.0,218.3,218.3,420.0,pass,u_egress.accumulator_q[15][0]$_SDFFE_PP0P_/CLK
func,slow,skew,clk_eg,,1464,210.9,216.0,218.3,7.4,80.0,pass,u_egress.capture_q[12]$_DFFE_PP_/CLK to u_egress.accumulator_q[15][0]$_SDFFE_PP0P_/CLK
func,slow,insertion,clk_pkt,,2085,212.9,226.8,246.0,246.0,420.0,pass,u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2085,212.9,226.8,246.0,33.2,80.0,pass,u_packetizer.rel_q[17]$_DFFE_PP_/CLK to u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,254.2,256.3,259.1,259.1,,reported,u_stc.count_q[54]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,254.2,256.3,259.1,4.9,80.0,pass,u_stc.gray_q[7]$_DFF_P_/CLK to u_stc.count_q[54]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,228.5,248.5,286.1,46.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,222.9,226.6,229.8,3.9,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1780,-71.9,,15.2,71.9,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,21,-33.5,,17.3,33.5,,reported,u_ingress.out_q[153]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][38]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1801,-71.9,,17.3,71.9,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-4.6,,66.2,66.2,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.out_valid_q$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,21,-14.7,,29.4,29.4,,reported,u_packetizer.u_writer.st_wr_data_q[69]$_DFFE_PP_/CLK to u_config.reply_data_q[54]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-67.1,,7.9,67.1,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,752,-14.7,,66.2,66.2,80.0,pass,u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_eg,2140,-31.5,,-7.9,31.5,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,14,-29.2,,-5.6,29.2,,reported,u_scheduler.issued_extra_q[5]$_SDFF_PP0_/CLK to u_egress.job_count_q[13][4]$_SDFF_PP0_/CLK
func,slow,crossing_registers,clk_core,clk_eg,2154,-31.5,,-5.6,31.5,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,961,13.0,,31.6,31.6,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.reply_valid_q$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,13,5.6,,26.4,26.4,,reported,u_egress.owed_q[8][2]$_SDFFE_PP0P_/CLK to u_scheduler.remainder_ring_q[19][4]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,974,5.6,,31.6,31.6,80.0,pass,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[246]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,10468,-18.9,,-2.4,18.9,,reported,u_staging.g_sram[0].u_ram.u_macro/clk to u_egress.capture_q[12]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,3,-13.4,,-9.0,13.4,,reported,u_staging.write_index_q[9]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,10471,-18.9,,-2.4,18.9,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_egress.capture_q[12]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,180184,0.3,,34.4,34.4,,reported,u_egress.rate_set_q[2]$_DFFE_PP_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,3.3,,11.1,11.1,,reported,u_egress.queue_q[9][12]$_SDFFE_PP0P_/CLK to u_packetizer.job_q[2]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_eg,clk_pkt,256,-42.9,,-29.8,42.9,80.0,pass,u_egress.owed_q[2][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,180187,0.3,,34.4,34.4,80.0,pass,u_egress.rate_set_q[2]$_DFFE_PP_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,164.1,182.8,222.8,222.8,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,typical,skew,clk_core,,16459,164.1,182.8,222.8,58.7,80.0,pass,u_ingress.release_take_q$_SDFF_PP0_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,typical,insertion,clk_eg,,1464,161.8,166.5,168.8,168.8,420.0,pass,u_egress.accumulator_q[15][0]$_SDFFE_PP0P_/CLK
func,typical,skew,clk_eg,,1464,161.8,166.5,168.8,7.0,80.0,pass,u_egress.capture_q[12]$_DFFE_PP_/CLK to u_egress.accumulator_q[15][0]$_SDFFE_PP0P_/CLK
func,typical,insertion,clk_pkt,,2085,159.2,172.3,190.8,190.8,420.0,pass,u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2085,159.2,172.3,190.8,31.6,80.0,pass,u_packetizer.dts_q[29]$_DFFE_PP_/CLK to u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,196.1,198.2,201.0,201.0,,reported,u_stc.count_q[54]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,196.1,198.2,201.0,4.9,80.0,pass,u_stc.gray_q[7]$_DFF_P_/CLK to u_stc.count_q[54]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,173.2,193.1,222.8,40.0,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,167.7,171.2,174.3,4.6,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1780,-63.1,,13.6,63.1,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,21,-29.2,,15.5,29.2,,reported,u_ingress.out_q[153]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][38]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1801,-63.1,,15.5,63.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-3.2,,57.0,57.0,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.out_valid_q$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,21,-13.3,,25.1,25.1,,reported,u_packetizer.u_writer.st_wr_data_q[69]$_DFFE_PP_/CLK to u_config.reply_data_q[54]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-49.8,,14.4,49.8,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,752,-13.3,,57.0,57.0,80.0,pass,u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,2140,-21.3,,-3.7,21.3,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,14,-19.5,,-3.3,19.5,,reported,u_scheduler.issued_extra_q[5]$_SDFF_PP0_/CLK to u_egress.job_count_q[13][4]$_SDFF_PP0_/CLK
func,typical,crossing_registers,clk_core,clk_eg,2154,-21.3,,-3.3,21.3,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,961,8.2,,21.7,21.7,,reported,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,13,2.8,,17.6,17.6,,reported,u_egress.owed_q[8][2]$_SDFFE_PP0P_/CLK to u_scheduler.remainder_ring_q[19][4]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,974,2.8,,21.7,21.7,80.0,pass,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[246]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,10468,-14.5,,2.6,14.5,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,3,-7.5,,-3.3,7.5,,reported,u_staging.write_index_q[9]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,10471,-14.5,,2.6,14.5,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,180184,-4.4,,27.8,27.8,,reported,u_egress.queue_q[6][7]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-1.5,,5.3,5.3,,reported,u_egress.queue_q[9][12]$_SDFFE_PP0P_/CLK to u_packetizer.job_q[2]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_eg,clk_pkt,256,-34.7,,-22.7,34.7,80.0,pass,u_egress.owed_q[2][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,180187,-4.4,,27.8,27.8,80.0,pass,u_egress.queue_q[6][7]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,136.6,152.6,190.3,190.3,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,skew,clk_core,,16459,136.6,152.6,190.3,53.7,80.0,pass,u_ingress.release_take_q$_SDFF_PP0_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,insertion,clk_eg,,1464,135.5,140.1,142.5,142.5,420.0,pass,u_egress.job_count_q[12][5]$_SDFF_PP0_/CLK
func,fast,skew,clk_eg,,1464,135.5,140.1,142.5,7.0,80.0,pass,u_egress.capture_q[12]$_DFFE_PP_/CLK to u_egress.job_count_q[12][5]$_SDFF_PP0_/CLK
func,fast,insertion,clk_pkt,,2085,130.5,143.7,162.0,162.0,420.0,pass,u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2085,130.5,143.7,162.0,31.5,80.0,pass,u_packetizer.dts_q[29]$_DFFE_PP_/CLK to u_packetizer.u_writer.cc_q[0]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,164.4,166.5,169.4,169.4,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,164.4,166.5,169.4,5.0,80.0,pass,u_stc.gray_q[7]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,143.6,164.3,190.3,37.7,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,138.6,142.0,145.1,5.1,80.0,pass,u_staging.g_sram[2].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1780,-59.4,,13.2,59.4,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,21,-26.6,,15.1,26.6,,reported,u_ingress.out_q[153]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][38]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1801,-59.4,,15.1,59.4,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-2.4,,52.8,52.8,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.out_valid_q$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,21,-13.1,,24.4,24.4,,reported,u_packetizer.u_writer.st_wr_data_q[69]$_DFFE_PP_/CLK to u_config.reply_data_q[54]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-40.9,,18.9,40.9,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,752,-13.1,,52.8,52.8,80.0,pass,u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,2140,-16.7,,-1.2,16.7,,reported,u_config.rate_value_q[9]$_DFFE_PP_/CLK to u_egress.rate_q[4][9]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,14,-14.9,,-2.0,14.9,,reported,u_scheduler.issued_extra_q[5]$_SDFF_PP0_/CLK to u_egress.job_count_q[13][4]$_SDFF_PP0_/CLK
func,fast,crossing_registers,clk_core,clk_eg,2154,-16.7,,-1.2,16.7,80.0,pass,u_config.rate_value_q[9]$_DFFE_PP_/CLK to u_egress.rate_q[4][9]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,961,5.7,,17.1,17.1,,reported,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,13,1.2,,13.6,13.6,,reported,u_egress.owed_q[8][2]$_SDFFE_PP0P_/CLK to u_scheduler.remainder_ring_q[19][4]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,974,1.2,,17.1,17.1,80.0,pass,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[246]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,10468,-12.6,,5.2,12.6,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,3,-4.8,,-1.0,4.8,,reported,u_staging.write_index_q[9]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,10471,-12.6,,5.2,12.6,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.owed_q[5][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,180184,-7.0,,25.0,25.0,,reported,u_egress.queue_q[6][7]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-3.5,,2.9,3.5,,reported,u_egress.queue_q[9][12]$_SDFFE_PP0P_/CLK to u_packetizer.job_q[2]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_eg,clk_pkt,256,-29.9,,-18.3,29.9,80.0,pass,u_egress.owed_q[1][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[2].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,180187,-7.0,,25.0,25.0,80.0,pass,u_egress.queue_q[6][7]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.previous_q[115]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,20141,210.9,236.9,286.1,286.1,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,slow,skew,clk_core,,20141,210.9,236.9,286.1,75.2,80.0,pass,u_egress.capture_q[12]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
shift,slow,sram_offset,clk_core,,13,222.9,241.7,286.1,49.2,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,20141,159.2,180.5,222.8,222.8,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,typical,skew,clk_core,,20141,159.2,180.5,222.8,63.6,80.0,pass,u_packetizer.dts_q[29]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
shift,typical,sram_offset,clk_core,,13,167.7,186.4,222.8,42.3,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,20141,130.5,150.8,190.3,190.3,350.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,fast,skew,clk_core,,20141,130.5,150.8,190.3,59.9,80.0,pass,u_packetizer.dts_q[29]$_DFFE_PP_/CLK to u_ring.gen_ram[0].u_ram.u_macro/clk
shift,fast,sram_offset,clk_core,,13,138.6,157.5,190.3,39.6,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
