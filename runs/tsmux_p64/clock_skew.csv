mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,220.9,241.8,294.1,294.1,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
func,slow,skew,clk_core,,16459,220.9,241.8,294.1,73.2,80.0,pass,u_scheduler.u_pick_tree.group_select_q[24]$_DFF_P_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1418,248.4,251.6,255.7,255.7,420.0,pass,u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1418,248.4,251.6,255.7,7.4,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,2083,233.1,239.0,246.1,246.1,420.0,pass,u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2083,233.1,239.0,246.1,13.0,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,243.5,245.2,250.2,250.2,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,243.5,245.2,250.2,6.7,80.0,pass,u_stc.count_q[44]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,233.3,248.1,271.3,29.4,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,239.0,240.7,243.8,4.9,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1780,-37.4,,7.4,37.4,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,15,-31.8,,10.3,31.8,,reported,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.rotate_data_q[3]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1795,-37.4,,10.3,37.4,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-11.1,,51.5,51.5,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.seg_q[11]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,15,-14.4,,33.8,33.8,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.staging_q[6]$_SDFFE_PP0P_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-62.6,,-20.1,62.6,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,746,-14.4,,51.5,51.5,80.0,pass,u_packetizer.rel_q[33]$_DFFE_PP_/CLK to u_ingress.release_program_q[0]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1837,-23.4,,13.0,23.4,,reported,u_rst_core.rst_q[0]$_DFF_P_/CLK to u_egress.due_valid_q$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_core,clk_eg,9,-7.1,,23.8,23.8,,reported,u_scheduler.u_job_queue.g_entry[20].entry[33]$_DFF_P_/CLK to u_egress.capture_q[36]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1846,-23.4,,23.8,23.8,80.0,pass,u_scheduler.remainder_ring_q[6][8]$_DFF_P_/CLK to u_egress.capture_q[175]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,1025,-10.7,,25.7,25.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[39]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,9,-24.0,,7.3,24.0,,reported,u_egress.capture_q[244]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[4][8]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1034,-24.0,,25.7,25.7,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6180,5.1,,22.6,22.6,,reported,u_staging.g_sram[3].u_ram.u_macro/clk to u_egress.capture_q[192]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,3,13.1,,17.1,17.1,,reported,u_staging.full_q[12][0]$_DFFE_PP_/CLK to u_egress.slot_q[2]$_DFF_P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6183,5.1,,22.6,22.6,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk to u_egress.capture_q[192]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,7203,-19.2,,-5.3,19.2,,reported,u_egress.due_open_q[8]$_DFF_P_/CLK to u_packetizer.u_writer.stream_q[1]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-17.6,,-14.4,17.6,,reported,u_egress.job_count_q[4][1]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[1][34]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,7206,-19.2,,-5.3,19.2,80.0,pass,u_egress.due_open_q[8]$_DFF_P_/CLK to u_packetizer.u_writer.stream_q[1]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,169.5,185.2,230.0,230.0,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
func,typical,skew,clk_core,,16459,169.5,185.2,230.0,60.5,80.0,pass,u_scheduler.g_program[54].state_q[5]$_SDFF_PP0_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1418,190.9,194.4,198.1,198.1,420.0,pass,u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1418,190.9,194.4,198.1,7.3,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,2083,175.1,180.8,187.1,187.1,420.0,pass,u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2083,175.1,180.8,187.1,12.1,80.0,pass,u_packetizer.pts_q[9]$_DFFE_PP_/CLK to u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,189.4,191.2,197.3,197.3,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,189.4,191.2,197.3,7.9,80.0,pass,u_stc.count_q[44]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,181.2,193.6,211.4,26.2,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,179.9,181.1,182.9,2.1,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1780,-35.7,,1.9,35.7,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,15,-28.3,,8.1,28.3,,reported,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.rotate_data_q[3]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1795,-35.7,,8.1,35.7,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-5.3,,45.8,45.8,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.seg_q[11]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,15,-8.4,,29.3,29.3,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.staging_q[6]$_SDFFE_PP0P_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-44.0,,-6.1,44.0,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,746,-8.4,,45.8,45.8,80.0,pass,u_packetizer.rel_q[33]$_DFFE_PP_/CLK to u_ingress.release_program_q[0]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1837,-18.0,,13.5,18.0,,reported,u_rst_core.rst_q[0]$_DFF_P_/CLK to u_egress.due_valid_q$_SDFF_PP0_/CLK
func,typical,crossing_scan,clk_core,clk_eg,9,-1.3,,21.4,21.4,,reported,u_scheduler.u_job_queue.g_entry[9].entry[36]$_DFF_P_/CLK to u_egress.capture_q[3]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1846,-18.0,,21.4,21.4,80.0,pass,u_scheduler.remainder_ring_q[6][8]$_DFF_P_/CLK to u_egress.capture_q[175]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,1025,-10.8,,20.7,20.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[39]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,9,-22.6,,1.4,22.6,,reported,u_egress.capture_q[92]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[63][8]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1034,-22.6,,20.7,22.6,80.0,pass,u_egress.capture_q[92]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[63][8]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6180,6.9,,22.4,22.4,,reported,u_pcr.pcr_base_q[31]$_DFF_P_/CLK to u_egress.capture_q[54]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,3,13.2,,16.8,16.8,,reported,u_staging.full_q[12][0]$_DFFE_PP_/CLK to u_egress.slot_q[2]$_DFF_P_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6183,6.9,,22.4,22.4,80.0,pass,u_pcr.pcr_base_q[31]$_DFF_P_/CLK to u_egress.capture_q[54]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,7203,-18.2,,-7.3,18.2,,reported,u_egress.due_open_q[8]$_DFF_P_/CLK to u_packetizer.u_writer.stream_q[1]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-18.8,,-14.4,18.8,,reported,u_egress.job_count_q[4][1]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[1][34]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,7206,-18.8,,-7.3,18.8,80.0,pass,u_egress.job_count_q[4][1]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[1][34]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,139.9,155.5,197.3,197.3,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
func,fast,skew,clk_core,,16459,139.9,155.5,197.3,57.4,80.0,pass,u_scheduler.g_program[47].state_q[37]$_SDFF_PP0_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1418,159.9,163.7,167.3,167.3,420.0,pass,u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1418,159.9,163.7,167.3,7.3,80.0,pass,u_egress.reply_taken_q$_DFF_P_/CLK to u_egress.underruns_q[8]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,2083,144.6,150.6,156.5,156.5,420.0,pass,u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2083,144.6,150.6,156.5,11.9,80.0,pass,u_packetizer.u_writer.fifo_q[1][63]$_DFFE_PP_/CLK to u_pcr.mirror_ext_q[5]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,159.8,161.6,168.3,168.3,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,159.8,161.6,168.3,8.5,80.0,pass,u_stc.count_q[44]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,151.1,165.3,180.4,24.9,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,148.8,149.6,150.4,1.8,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1780,-35.1,,1.0,35.1,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,15,-25.3,,7.1,25.3,,reported,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.rotate_data_q[3]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1795,-35.1,,7.1,35.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[116]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-3.2,,43.5,43.5,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.seg_q[3]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,15,-5.5,,27.4,27.4,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_config.staging_q[6]$_SDFFE_PP0P_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-34.7,,1.8,34.7,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,746,-5.5,,43.5,43.5,80.0,pass,u_packetizer.rel_q[33]$_DFFE_PP_/CLK to u_ingress.release_program_q[0]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_core,clk_eg,1837,-16.9,,13.1,16.9,,reported,u_rst_core.rst_q[0]$_DFF_P_/CLK to u_egress.due_valid_q$_SDFF_PP0_/CLK
func,fast,crossing_scan,clk_core,clk_eg,9,0.8,,19.5,19.5,,reported,u_scheduler.u_job_queue.g_entry[9].entry[36]$_DFF_P_/CLK to u_egress.capture_q[3]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1846,-16.9,,19.5,19.5,80.0,pass,u_scheduler.remainder_ring_q[0][21]$_DFF_P_/CLK to u_egress.capture_q[25]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,1025,-10.1,,19.9,19.9,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[39]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,9,-21.9,,-0.8,21.9,,reported,u_egress.capture_q[92]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[63][8]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1034,-21.9,,19.9,21.9,80.0,pass,u_egress.capture_q[92]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[63][8]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6180,6.7,,21.3,21.3,,reported,u_pcr.pcr_base_q[31]$_DFF_P_/CLK to u_egress.capture_q[54]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,3,12.2,,15.8,15.8,,reported,u_staging.full_q[12][0]$_DFFE_PP_/CLK to u_egress.slot_q[2]$_DFF_P_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6183,6.7,,21.3,21.3,80.0,pass,u_pcr.pcr_base_q[31]$_DFF_P_/CLK to u_egress.capture_q[54]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,7203,-17.2,,-7.1,17.2,,reported,u_egress.due_open_q[8]$_DFF_P_/CLK to u_packetizer.u_writer.previous_q[125]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-18.7,,-13.3,18.7,,reported,u_egress.job_count_q[4][1]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[1][34]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,7206,-18.7,,-7.1,18.7,80.0,pass,u_egress.job_count_q[4][1]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[1][34]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,20093,220.9,242.1,294.1,294.1,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,slow,skew,clk_core,,20093,220.9,242.1,294.1,73.2,80.0,pass,u_scheduler.u_pick_tree.group_select_q[24]$_DFF_P_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,233.3,245.8,271.3,29.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,20093,169.5,185.3,230.0,230.0,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,typical,skew,clk_core,,20093,169.5,185.3,230.0,60.5,80.0,pass,u_scheduler.g_program[54].state_q[5]$_SDFF_PP0_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,179.9,189.8,211.4,26.1,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,20093,139.9,155.5,197.3,197.3,350.0,pass,u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,fast,skew,clk_core,,20093,139.9,155.5,197.3,57.4,80.0,pass,u_scheduler.g_program[47].state_q[37]$_SDFF_PP0_/CLK to u_ingress.segment_au_end_q$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,148.8,160.5,180.4,24.9,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk
