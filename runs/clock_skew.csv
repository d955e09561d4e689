mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,201.0,220.6,268.5,268.5,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,skew,clk_core,,13531,201.0,220.6,268.5,67.5,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,insertion,clk_eg,,1363,222.0,229.5,231.9,231.9,420.0,pass,u_egress.tdata_q[87]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,222.0,229.5,231.9,9.9,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.tdata_q[87]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,203.7,214.5,235.1,235.1,420.0,pass,u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,slow,skew,clk_pkt,,1999,203.7,214.5,235.1,31.4,80.0,pass,u_packetizer.u_writer.fifo_q[3][86]$_DFFE_PP_/CLK to u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,slow,insertion,clk_stc,,133,238.5,244.6,246.6,246.6,,reported,u_stc.count_q[11]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,238.5,244.6,246.6,8.0,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[11]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,201.0,245.6,268.5,48.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,210.3,212.2,214.4,4.2,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1718,-63.4,,28.2,63.4,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,25,-34.1,,27.9,34.1,,reported,u_scheduler.u_job_queue.job_q[23]$_DFFE_PP_/CLK to u_packetizer.length_q[5]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1743,-63.4,,28.2,63.4,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-17.1,,64.2,64.2,,reported,u_packetizer.rel_q[38]$_DFFE_PP_/CLK to u_ingress.release_program_q[5]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,26,-28.0,,39.0,39.0,,reported,u_pcr.u_sync.sync_q[43]$_DFF_P_/CLK to u_ingress.error_add_q[2]$_SDFF_PP0_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-55.2,,8.3,55.2,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,757,-28.0,,64.2,64.2,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_eg,1835,-14.9,,23.8,23.8,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,6,-12.8,,18.0,18.0,,reported,u_scheduler.due_head_q[12]$_SDFF_PP0_/CLK to u_egress.job_count_q[14][1]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1841,-14.9,,23.8,23.8,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,995,-14.0,,14.9,14.9,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,slow,crossing_scan,clk_eg,clk_core,6,-16.8,,6.2,16.8,,reported,u_egress.underruns_q[1]$_DFFE_PP_/CLK to u_config.staging_q[197]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1001,-16.8,,14.9,16.8,80.0,pass,u_egress.underruns_q[1]$_DFFE_PP_/CLK to u_config.staging_q[197]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,-1.0,,19.9,19.9,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,2,-2.7,,15.2,15.2,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6032,-2.7,,19.9,19.9,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.job_count_q[0][1]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-16.9,,-16.0,16.9,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-16.3,,-11.9,16.3,,reported,u_egress.accumulator_q[3][7]$_DFFE_PP_/CLK to u_staging.full_q[10][1]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,8,-16.9,,-11.9,16.9,80.0,pass,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,152.3,168.7,208.4,208.4,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,skew,clk_core,,13531,152.3,168.7,208.4,56.1,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,insertion,clk_eg,,1363,171.4,177.0,179.4,179.4,420.0,pass,u_egress.queue_count_q[3]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,171.4,177.0,179.4,8.0,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.queue_count_q[3]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,150.9,161.9,182.2,182.2,420.0,pass,u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,typical,skew,clk_pkt,,1999,150.9,161.9,182.2,31.2,80.0,pass,u_packetizer.u_writer.fifo_q[3][86]$_DFFE_PP_/CLK to u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,typical,insertion,clk_stc,,133,184.1,188.7,190.7,190.7,,reported,u_stc.count_q[11]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,184.1,188.7,190.7,6.6,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[11]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,152.3,191.4,208.4,39.7,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,158.4,160.3,162.3,3.6,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1718,-56.0,,24.0,56.0,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,25,-32.0,,24.0,32.0,,reported,u_scheduler.u_job_queue.job_q[23]$_DFFE_PP_/CLK to u_packetizer.length_q[5]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1743,-56.0,,24.0,56.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-14.1,,56.8,56.8,,reported,u_packetizer.rel_q[38]$_DFFE_PP_/CLK to u_ingress.release_program_q[5]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,26,-23.7,,37.1,37.1,,reported,u_pcr.u_sync.sync_q[43]$_DFF_P_/CLK to u_ingress.error_add_q[2]$_SDFF_PP0_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-38.4,,16.5,38.4,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,757,-23.7,,56.8,56.8,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,1835,-12.9,,20.5,20.5,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,6,-10.5,,15.9,15.9,,reported,u_scheduler.due_head_q[12]$_SDFF_PP0_/CLK to u_egress.job_count_q[14][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1841,-12.9,,20.5,20.5,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,995,-10.5,,13.4,13.4,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,typical,crossing_scan,clk_eg,clk_core,6,-14.6,,4.5,14.6,,reported,u_egress.capture_q[89]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[29][13]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1001,-14.6,,13.4,14.6,80.0,pass,u_egress.capture_q[89]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[29][13]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,0.9,,20.1,20.1,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.underruns_q[6]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,2,-1.3,,14.9,14.9,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6032,-1.3,,20.1,20.1,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.job_count_q[0][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-16.7,,-15.8,16.7,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-16.1,,-11.9,16.1,,reported,u_egress.accumulator_q[3][7]$_DFFE_PP_/CLK to u_staging.full_q[10][1]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,8,-16.7,,-11.9,16.7,80.0,pass,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,125.7,141.3,177.3,177.3,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,skew,clk_core,,13531,125.7,141.3,177.3,51.6,80.0,pass,u_scheduler.g_program[15].state_q[46]$_SDFF_PP0_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,insertion,clk_eg,,1363,144.5,149.0,151.6,151.6,420.0,pass,u_egress.queue_count_q[3]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,144.5,149.0,151.6,7.1,80.0,pass,u_egress.underruns_q[6]$_DFFE_PP_/CLK to u_egress.queue_count_q[3]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,122.8,134.0,154.5,154.5,420.0,pass,u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,fast,skew,clk_pkt,,1999,122.8,134.0,154.5,31.7,80.0,pass,u_packetizer.u_writer.fifo_q[3][86]$_DFFE_PP_/CLK to u_pcr.u_sync.meta_q[43]$_DFF_P_/CLK
func,fast,insertion,clk_stc,,133,154.2,158.2,160.1,160.1,,reported,u_stc.count_q[11]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,154.2,158.2,160.1,5.9,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[11]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,126.2,163.2,177.3,36.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,130.7,132.6,134.6,3.3,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1718,-53.0,,22.3,53.0,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,25,-31.9,,22.3,31.9,,reported,u_scheduler.u_job_queue.job_q[23]$_DFFE_PP_/CLK to u_packetizer.length_q[5]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1743,-53.0,,22.3,53.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[43]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-12.7,,53.9,53.9,,reported,u_packetizer.rel_q[38]$_DFFE_PP_/CLK to u_ingress.release_program_q[5]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,26,-21.8,,37.1,37.1,,reported,u_pcr.u_sync.sync_q[43]$_DFF_P_/CLK to u_ingress.error_add_q[2]$_SDFF_PP0_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-29.6,,22.2,29.6,80.0,pass,u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.u_spill_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,757,-21.8,,53.9,53.9,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1835,-12.7,,18.7,18.7,,reported,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,6,-10.0,,14.7,14.7,,reported,u_scheduler.due_head_q[12]$_SDFF_PP0_/CLK to u_egress.job_count_q[14][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1841,-12.7,,18.7,18.7,80.0,pass,u_scheduler.issued_valid_q$_DFFE_PP_/CLK to u_egress.job_count_q[6][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,995,-8.6,,13.4,13.4,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.cfg_ready_q$_SDFF_PP0_/CLK
func,fast,crossing_scan,clk_eg,clk_core,6,-13.6,,4.3,13.6,,reported,u_egress.capture_q[89]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[29][13]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1001,-13.6,,13.4,13.6,80.0,pass,u_egress.capture_q[89]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[29][13]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,1.4,,20.4,20.4,,reported,u_pcr.pcr_base_q[20]$_DFF_P_/CLK to u_egress.capture_q[59]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,2,-0.9,,15.0,15.0,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6032,-0.9,,20.4,20.4,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.job_count_q[0][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-16.9,,-15.9,16.9,,reported,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-16.2,,-11.9,16.2,,reported,u_egress.accumulator_q[3][7]$_DFFE_PP_/CLK to u_staging.full_q[10][1]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,8,-16.9,,-11.9,16.9,80.0,pass,u_egress.next_stream_q[0]$_DFFE_PP_/CLK to u_staging.start_stream_q[0]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17026,201.0,220.6,268.5,268.5,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,slow,skew,clk_core,,17026,201.0,220.6,268.5,67.5,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ring.gen_ram[5].u_ram.u_macro/clk
shift,slow,sram_offset,clk_core,,13,201.0,235.4,268.5,47.9,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,17026,150.9,168.6,208.4,208.4,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,skew,clk_core,,17026,150.9,168.6,208.4,57.4,80.0,pass,u_packetizer.u_writer.fifo_q[3][86]$_DFFE_PP_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,sram_offset,clk_core,,13,152.3,181.8,208.4,39.8,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,17026,122.8,141.1,177.3,177.3,350.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,skew,clk_core,,17026,122.8,141.1,177.3,54.5,80.0,pass,u_packetizer.u_writer.fifo_q[3][86]$_DFFE_PP_/CLK to u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,sram_offset,clk_core,,13,126.2,153.8,177.3,36.3,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
