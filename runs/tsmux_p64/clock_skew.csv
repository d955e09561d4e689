mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,208.9,234.4,279.2,279.2,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
func,slow,skew,clk_core,,16459,208.9,234.4,279.2,70.3,80.0,pass,u_config.offset_value_q[53]$_DFFE_PP_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1424,201.8,207.3,216.7,216.7,420.0,pass,u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,slow,skew,clk_eg,,1424,201.8,207.3,216.7,15.0,80.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK to u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,slow,insertion,clk_pkt,,2083,211.4,222.6,236.6,236.6,420.0,pass,u_pcr.prefix_q[43]$_DFF_P_/CLK
func,slow,skew,clk_pkt,,2083,211.4,222.6,236.6,25.2,80.0,pass,u_packetizer.rel_q[17]$_DFFE_PP_/CLK to u_pcr.prefix_q[43]$_DFF_P_/CLK
func,slow,insertion,clk_stc,,133,240.5,243.6,245.2,245.2,,reported,u_stc.gray_q[53]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,240.5,243.6,245.2,4.7,80.0,pass,u_stc.gray_q[39]$_DFF_P_/CLK to u_stc.gray_q[53]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,215.7,236.2,251.1,18.7,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,211.5,212.1,213.1,11.1,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1780,-39.5,,25.8,39.5,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[34]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,19,-44.9,,17.2,44.9,,reported,u_ingress.out_q[77]$_DFF_P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1799,-44.9,,25.8,44.9,80.0,pass,u_ingress.out_q[77]$_DFF_P_/CLK to u_pcr.state_q[2]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-8.7,,35.7,35.7,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,21,-22.9,,43.7,43.7,,reported,u_pcr.count_q[59]$_DFF_P_/CLK to u_config.offset_hold_q[57]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-58.0,,-24.0,58.0,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[0].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,752,-22.9,,43.7,43.7,80.0,pass,u_pcr.count_q[59]$_DFF_P_/CLK to u_config.offset_hold_q[57]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1837,-21.7,,-3.6,21.7,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,9,-19.1,,-2.7,19.1,,reported,u_config.reply_fifo_q[2][14]$_DFFE_PP_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1846,-21.7,,-2.7,21.7,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,1025,-2.1,,21.1,21.1,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[159]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,7,2.3,,59.7,59.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[113]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1032,-2.1,,59.7,59.7,80.0,pass,u_egress.queue_q[11][12]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.g_entry[7].entry[40]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6186,-25.9,,5.1,25.9,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[14]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,4,-12.9,,-9.4,12.9,,reported,u_staging.full_q[1][0]$_DFFE_PP_/CLK to u_egress.due_open_q[1]$_DFF_P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6190,-25.9,,5.1,25.9,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[14]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,7203,7.3,,25.5,25.5,,reported,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,6,8.4,,18.1,18.1,,reported,u_egress.sent_program_q[3]$_DFFE_PP_/CLK to u_staging.sent_program_q[5]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,7209,7.3,,25.5,25.5,80.0,pass,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,160.1,179.4,214.6,214.6,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
func,typical,skew,clk_core,,16459,160.1,179.4,214.6,54.6,80.0,pass,u_config.offset_value_q[53]$_DFFE_PP_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1424,152.5,156.4,165.1,165.1,420.0,pass,u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,typical,skew,clk_eg,,1424,152.5,156.4,165.1,12.6,80.0,pass,u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK to u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,typical,insertion,clk_pkt,,2083,156.9,168.3,182.2,182.2,420.0,pass,u_pcr.prefix_q[43]$_DFF_P_/CLK
func,typical,skew,clk_pkt,,2083,156.9,168.3,182.2,25.3,80.0,pass,u_packetizer.rel_q[17]$_DFFE_PP_/CLK to u_pcr.prefix_q[43]$_DFF_P_/CLK
func,typical,insertion,clk_stc,,133,185.1,188.5,190.2,190.2,,reported,u_stc.gray_q[53]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,185.1,188.5,190.2,5.1,80.0,pass,u_stc.gray_q[39]$_DFF_P_/CLK to u_stc.gray_q[53]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,164.1,186.5,201.3,21.8,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,157.9,158.6,159.6,10.4,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1780,-44.2,,20.4,44.2,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[34]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,19,-39.3,,13.7,39.3,,reported,u_ingress.out_q[23]$_DFF_P_/CLK to u_packetizer.u_writer.rotate_data_q[51]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1799,-44.2,,20.4,44.2,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[34]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-8.2,,40.1,40.1,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_scheduler.u_job_queue.offer_q[1]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,21,-18.0,,38.1,38.1,,reported,u_pcr.count_q[59]$_DFF_P_/CLK to u_config.offset_hold_q[57]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-37.9,,-3.0,37.9,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,752,-18.0,,40.1,40.1,80.0,pass,u_packetizer.ring_rd_addr_q[1]$_DFFE_PP_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,1837,-18.9,,-4.3,18.9,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,9,-16.9,,-3.7,16.9,,reported,u_config.reply_fifo_q[2][14]$_DFFE_PP_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1846,-18.9,,-3.7,18.9,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,1025,-1.0,,18.7,18.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[159]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,7,3.6,,51.6,51.6,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[113]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1032,-1.0,,51.6,51.6,80.0,pass,u_egress.queue_q[11][12]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.g_entry[7].entry[40]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6186,-21.1,,6.8,21.1,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,4,-9.9,,-6.7,9.9,,reported,u_staging.full_q[1][0]$_DFFE_PP_/CLK to u_egress.due_open_q[1]$_DFF_P_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6190,-21.1,,6.8,21.1,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,7203,4.2,,21.2,21.2,,reported,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,6,5.4,,14.8,14.8,,reported,u_egress.sent_program_q[3]$_DFFE_PP_/CLK to u_staging.sent_program_q[5]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,7209,4.2,,21.2,21.2,80.0,pass,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,132.8,150.5,180.1,180.1,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
func,fast,skew,clk_core,,16459,132.8,150.5,180.1,47.3,80.0,pass,u_scheduler.g_program[32].state_q[63]$_SDFF_PP0_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1424,126.0,129.7,137.9,137.9,420.0,pass,u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,fast,skew,clk_eg,,1424,126.0,129.7,137.9,11.9,80.0,pass,u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK to u_rst_eg.rst_q[1]$_DFF_P_/CLK
func,fast,insertion,clk_pkt,,2083,127.7,139.7,153.8,153.8,420.0,pass,u_pcr.prefix_q[43]$_DFF_P_/CLK
func,fast,skew,clk_pkt,,2083,127.7,139.7,153.8,26.1,80.0,pass,u_packetizer.rel_q[17]$_DFFE_PP_/CLK to u_pcr.prefix_q[43]$_DFF_P_/CLK
func,fast,insertion,clk_stc,,133,155.1,158.4,160.1,160.1,,reported,u_stc.gray_q[53]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,155.1,158.4,160.1,5.1,80.0,pass,u_stc.gray_q[39]$_DFF_P_/CLK to u_stc.gray_q[53]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,136.0,161.1,176.5,26.0,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,129.5,130.2,131.2,10.3,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1780,-48.7,,17.8,48.7,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[34]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,19,-37.0,,12.1,37.0,,reported,u_scheduler.u_job_queue.g_entry[22].entry[35]$_DFF_P_/CLK to u_staging.full_q[2][1]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1799,-48.7,,17.8,48.7,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[34]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-7.3,,44.4,44.4,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_scheduler.u_job_queue.offer_q[1]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,21,-15.8,,34.1,34.1,,reported,u_pcr.prefix_q[43]$_DFF_P_/CLK to u_config.staging_q[169]$_SDFFE_PP0P_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-28.6,,10.2,28.6,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,752,-15.8,,44.4,44.4,80.0,pass,u_packetizer.ring_rd_addr_q[1]$_DFFE_PP_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1837,-18.0,,-4.6,18.0,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,9,-16.1,,-3.9,16.1,,reported,u_config.reply_fifo_q[2][14]$_DFFE_PP_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1846,-18.0,,-3.9,18.0,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,1025,-0.2,,18.0,18.0,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[159]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,7,4.4,,47.5,47.5,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[113]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1032,-0.2,,47.5,47.5,80.0,pass,u_egress.queue_q[11][12]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.g_entry[7].entry[40]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6186,-19.2,,8.0,19.2,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,4,-7.9,,-5.1,7.9,,reported,u_staging.full_q[1][0]$_DFFE_PP_/CLK to u_egress.due_open_q[1]$_DFF_P_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6190,-19.2,,8.0,19.2,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,7203,2.2,,19.1,19.1,,reported,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,6,3.4,,12.9,12.9,,reported,u_egress.sent_program_q[3]$_DFFE_PP_/CLK to u_staging.sent_program_q[5]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,7209,2.2,,19.1,19.1,80.0,pass,u_egress.sent_program_q[0]$_DFFE_PP_/CLK to u_staging.sent_program_q[0]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,20099,201.8,231.2,279.2,279.2,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
shift,slow,skew,clk_core,,20099,201.8,231.2,279.2,77.4,80.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,211.5,228.8,251.1,19.9,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,20099,152.5,176.6,214.6,214.6,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
shift,typical,skew,clk_core,,20099,152.5,176.6,214.6,62.1,80.0,pass,u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,157.9,177.9,201.3,24.7,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,20099,126.0,147.9,180.1,180.1,350.0,pass,u_ingress.out_q[75]$_DFF_P_/CLK
shift,fast,skew,clk_core,,20099,126.0,147.9,180.1,54.1,80.0,pass,u_egress.job_count_q[3][0]$_SDFFE_PP0P_/CLK to u_ingress.out_q[75]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,129.5,151.6,176.5,28.6,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
