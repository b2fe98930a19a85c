// Restbus frame engine

module rbs_top
  import rbs_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        tick,

  input  logic        s_upd_tvalid,
  output logic        s_upd_tready,
  input  logic [63:0] s_upd_tdata,

  output logic        m_egr_tvalid,
  input  logic        m_egr_tready,
  output logic [63:0] m_egr_tdata,
  output logic [7:0]  m_egr_tkeep,
  output logic        m_egr_tlast,
  output logic [3:0]  m_egr_tdest,

  input  logic        s_cfg_awvalid,
  output logic        s_cfg_awready,
  input  logic [15:0] s_cfg_awaddr,
  input  logic        s_cfg_wvalid,
  output logic        s_cfg_wready,
  input  logic [31:0] s_cfg_wdata,
  input  logic [3:0]  s_cfg_wstrb,
  output logic        s_cfg_bvalid,
  input  logic        s_cfg_bready,
  output logic [1:0]  s_cfg_bresp,
  input  logic        s_cfg_arvalid,
  output logic        s_cfg_arready,
  input  logic [15:0] s_cfg_araddr,
  output logic        s_cfg_rvalid,
  input  logic        s_cfg_rready,
  output logic [31:0] s_cfg_rdata,
  output logic [1:0]  s_cfg_rresp,
  output logic        irq,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int unsigned SLOT_W = $clog2(NUM_SLOTS);

  // Resets
  logic core_rst_n;
  logic core_mem_block;
  logic cfg_rst_n;
  logic cfg_mem_block;

  // Configuration crossing
  logic        req_toggle;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic [31:0] req_desc_low;
  logic        ans_toggle;
  logic [1:0]  ans_resp;
  logic [31:0] ans_rdata;
  logic [31:0] ans_rdata_high;
  logic        irq_pending;

  // Configuration requests to the units
  logic        run;
  logic        cfg_sig_req;
  logic        cfg_sig_write;
  logic [10:0] cfg_sig_addr;
  logic [31:0] cfg_sig_wdata;
  logic [3:0]  cfg_sig_strb;
  logic        cfg_sig_ack;
  logic [31:0] cfg_sig_rdata;
  logic        cfg_lay_req;
  logic        cfg_lay_write;
  logic [10:0] cfg_lay_addr;
  logic [31:0] cfg_lay_wdata;
  logic        cfg_lay_ack;
  logic [31:0] cfg_lay_rdata;
  logic        cfg_desc_req;
  logic        cfg_desc_write;
  logic [8:0]  cfg_desc_frame;
  logic [63:0] cfg_desc_wdata;
  logic        cfg_desc_ack;
  logic [63:0] cfg_desc_rdata;
  logic        cfg_wheel_req;
  logic        cfg_wheel_write;
  logic        cfg_wheel_links;
  logic [8:0]  cfg_wheel_addr;
  logic [15:0] cfg_wheel_wdata;
  logic        cfg_wheel_ack;
  logic [15:0] cfg_wheel_rdata;
  logic        cfg_insert_req;
  logic [8:0]  cfg_insert_frame;
  logic [8:0]  cfg_insert_slot;
  logic        cfg_insert_ack;
  logic        cfg_insert_err;

  // Engine state
  logic       busy;
  logic       active;
  logic [8:0] current_slot;
  logic       ev_overrun;
  logic       ev_walk_limit;
  logic       frame_sent;
  logic       bridge_idle;
  logic       ingress_idle;
  logic       scheduler_idle;
  logic       datapath_idle;
  logic       engine_idle;

  // Event queue
  logic       evq_push;
  logic [8:0] evq_push_frame;
  logic [4:0] evq_free;
  logic       evq_valid;
  logic [8:0] evq_frame;
  logic       evq_pop;

  // Frame jobs
  logic       job_valid;
  frame_job_t job;
  logic       job_ready;

  // Signal memory
  logic [3:0]       sig_a_men;
  logic             sig_a_wen;
  logic             sig_a_ren;
  logic [8:0]       sig_a_addr;
  logic [31:0]      sig_a_din;
  logic [31:0]      sig_a_bm;
  logic [3:0][31:0] sig_a_rdata;
  logic [3:0]       sig_b_men;
  logic             sig_b_ren;
  logic [8:0]       sig_b_addr;
  logic [3:0][31:0] sig_b_rdata;
  logic             sig_b_valid;
  logic [10:0]      sig_b_index;
  logic             sig_fwd_valid;
  logic [10:0]      sig_fwd_index;
  logic [31:0]      sig_fwd_data;

  // Layout memory
  logic [3:0]       lay_men;
  logic             lay_wen;
  logic             lay_ren;
  logic [8:0]       lay_addr;
  logic [31:0]      lay_din;
  logic [31:0]      lay_bm;
  logic [3:0][31:0] lay_rdata;

  // Descriptor, head and link memories
  logic        desc_men;
  logic        desc_wen;
  logic        desc_ren;
  logic [8:0]  desc_addr;
  logic [63:0] desc_din;
  logic [63:0] desc_bm;
  logic [63:0] desc_rdata;
  logic        head_men;
  logic        head_wen;
  logic        head_ren;
  logic [8:0]  head_addr;
  logic [15:0] head_din;
  logic [15:0] head_bm;
  logic [15:0] head_rdata;
  logic        link_men;
  logic        link_wen;
  logic        link_ren;
  logic [8:0]  link_addr;
  logic [15:0] link_din;
  logic [15:0] link_bm;
  logic [15:0] link_rdata;

  // Packer to assembly and E2E
  logic              merge_valid;
  logic              merge_first;
  logic              merge_write;
  logic [SLOT_W-1:0] merge_slot;
  logic [3:0]        merge_window;
  logic [31:0]       merge_even_data;
  logic [31:0]       merge_odd_data;
  logic [31:0]       merge_even_mask;
  logic [31:0]       merge_odd_mask;
  logic              frame_done;
  logic              frame_push;
  logic [8:0]        frame_index;
  logic [6:0]        frame_length;
  logic [3:0]        frame_channel;
  logic [1:0]        frame_profile;
  logic [5:0]        frame_counter_offset;
  logic [5:0]        frame_crc_offset;
  logic [7:0]        frame_counter;
  logic              frame_queue_full;
  logic              packer_idle;
  logic [SLOT_W-1:0] read_slot;
  logic [2:0]        read_beat;
  logic [63:0]       read_data;

  // Egress buffer
  logic             egb_a_men;
  logic             egb_a_wen;
  logic [7:0]       egb_a_addr;
  logic [63:0]      egb_a_din;
  logic [1:0][31:0] egb_a_rdata;
  logic             egb_b_men;
  logic             egb_b_ren;
  logic [7:0]       egb_b_addr;
  logic [63:0]      egb_b_rdata;
  logic [8:0]       commit_ptr;
  logic             e2e_idle;
  logic             egb_release;

  // MBIST
  logic                              mbist_start;
  logic [NUM_MACROS-1:0]             mbist_mask;
  logic                              mbist_hold;
  logic                              clear_start;
  logic [NUM_MACROS-1:0]             bist_enable;
  logic                              op_valid;
  logic                              op_write;
  logic                              op_final;
  logic                              op_data;
  logic [8:0]                        op_addr;
  logic                              op_clear;
  logic [NUM_MACROS-1:0]             collar_fail;
  logic [NUM_MACROS-1:0][8:0]        collar_fail_addr;
  logic                              mbist_busy;
  logic                              mbist_done;
  logic [MBIST_CYCLES_W-1:0]         mbist_cycles;
  logic [NUM_MACROS-1:0]             mbist_fail;
  logic [NUM_MACROS-1:0][8:0]        mbist_fail_addr;

  // BIST pins of the macros
  logic [3:0][1:0]       value_bist_en;
  logic [3:0][1:0]       value_bist_men;
  logic [3:0][1:0]       value_bist_wen;
  logic [3:0][1:0]       value_bist_ren;
  logic [3:0][1:0][8:0]  value_bist_addr;
  logic [3:0][1:0][31:0] value_bist_din;
  logic [3:0][1:0][31:0] value_bist_bm;
  logic [3:0]            layout_bist_en;
  logic [3:0]            layout_bist_men;
  logic [3:0]            layout_bist_wen;
  logic [3:0]            layout_bist_ren;
  logic [3:0][8:0]       layout_bist_addr;
  logic [3:0][31:0]      layout_bist_din;
  logic [3:0][31:0]      layout_bist_bm;
  logic                  desc_bist_en;
  logic                  desc_bist_men;
  logic                  desc_bist_wen;
  logic                  desc_bist_ren;
  logic [8:0]            desc_bist_addr;
  logic [63:0]           desc_bist_din;
  logic [63:0]           desc_bist_bm;
  logic                  head_bist_en;
  logic                  head_bist_men;
  logic                  head_bist_wen;
  logic                  head_bist_ren;
  logic [8:0]            head_bist_addr;
  logic [15:0]           head_bist_din;
  logic [15:0]           head_bist_bm;
  logic                  link_bist_en;
  logic                  link_bist_men;
  logic                  link_bist_wen;
  logic                  link_bist_ren;
  logic [8:0]            link_bist_addr;
  logic [15:0]           link_bist_din;
  logic [15:0]           link_bist_bm;
  logic [1:0][1:0]       egress_bist_en;
  logic [1:0][1:0]       egress_bist_men;
  logic [1:0][1:0]       egress_bist_wen;
  logic [1:0][1:0]       egress_bist_ren;
  logic [1:0][1:0][7:0]  egress_bist_addr;
  logic [1:0][1:0][31:0] egress_bist_din;
  logic [1:0][1:0][31:0] egress_bist_bm;

  // Enables as the macro pins receive them, for the collars' observation
  logic [3:0][1:0]       value_macro_men;
  logic [3:0]            layout_macro_men;
  logic                  desc_macro_men;
  logic                  head_macro_men;
  logic                  link_macro_men;
  logic [1:0][1:0]       egress_macro_men;

  logic unused_inputs;

  // Leave the scan chains to be stitched after placement
  assign scan_out = '0;

  // Collect the inputs that no logic reads before stitching
  assign unused_inputs = ^{scan_in, cfg_mem_block};

  // Take each reset into its domain
  // Both domains read rst_n and mem_block only from these synchronizers: assertion is synchronous, so no register
  // clears while a macro samples its inputs, and every macro enable is blocked a cycle before the registers clear.
  rbs_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n),
    .mem_block(core_mem_block)
  );

  rbs_reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_n),
    .mem_block(cfg_mem_block)
  );

  // Configuration slave and bridge
  // Each side takes the other's synchronized reset as a flag and holds its toggle ends at 0 while it is set, so a
  // reset of one domain alone is never seen as a request or an answer.
  rbs_cfg u_cfg (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .s_cfg_awvalid(s_cfg_awvalid),
    .s_cfg_awready(s_cfg_awready),
    .s_cfg_awaddr(s_cfg_awaddr),
    .s_cfg_wvalid(s_cfg_wvalid),
    .s_cfg_wready(s_cfg_wready),
    .s_cfg_wdata(s_cfg_wdata),
    .s_cfg_wstrb(s_cfg_wstrb),
    .s_cfg_bvalid(s_cfg_bvalid),
    .s_cfg_bready(s_cfg_bready),
    .s_cfg_bresp(s_cfg_bresp),
    .s_cfg_arvalid(s_cfg_arvalid),
    .s_cfg_arready(s_cfg_arready),
    .s_cfg_araddr(s_cfg_araddr),
    .s_cfg_rvalid(s_cfg_rvalid),
    .s_cfg_rready(s_cfg_rready),
    .s_cfg_rdata(s_cfg_rdata),
    .s_cfg_rresp(s_cfg_rresp),
    .irq(irq),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .req_desc_low(req_desc_low),
    .ans_toggle(ans_toggle),
    .ans_resp(ans_resp),
    .ans_rdata(ans_rdata),
    .ans_rdata_high(ans_rdata_high),
    .irq_pending(irq_pending)
  );

  rbs_cfg_bridge u_bridge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .req_desc_low(req_desc_low),
    .ans_toggle(ans_toggle),
    .ans_resp(ans_resp),
    .ans_rdata(ans_rdata),
    .ans_rdata_high(ans_rdata_high),
    .irq_pending(irq_pending),
    .run(run),
    .busy(busy),
    .active(active),
    .current_slot(current_slot),
    .ev_overrun(ev_overrun),
    .ev_walk_limit(ev_walk_limit),
    .frame_sent(frame_sent),
    .mbist_hold(mbist_hold),
    .clear_start(clear_start),
    .cfg_sig_req(cfg_sig_req),
    .cfg_sig_write(cfg_sig_write),
    .cfg_sig_addr(cfg_sig_addr),
    .cfg_sig_wdata(cfg_sig_wdata),
    .cfg_sig_strb(cfg_sig_strb),
    .cfg_sig_ack(cfg_sig_ack),
    .cfg_sig_rdata(cfg_sig_rdata),
    .cfg_lay_req(cfg_lay_req),
    .cfg_lay_write(cfg_lay_write),
    .cfg_lay_addr(cfg_lay_addr),
    .cfg_lay_wdata(cfg_lay_wdata),
    .cfg_lay_ack(cfg_lay_ack),
    .cfg_lay_rdata(cfg_lay_rdata),
    .cfg_desc_req(cfg_desc_req),
    .cfg_desc_write(cfg_desc_write),
    .cfg_desc_frame(cfg_desc_frame),
    .cfg_desc_wdata(cfg_desc_wdata),
    .cfg_desc_ack(cfg_desc_ack),
    .cfg_desc_rdata(cfg_desc_rdata),
    .cfg_wheel_req(cfg_wheel_req),
    .cfg_wheel_write(cfg_wheel_write),
    .cfg_wheel_links(cfg_wheel_links),
    .cfg_wheel_addr(cfg_wheel_addr),
    .cfg_wheel_wdata(cfg_wheel_wdata),
    .cfg_wheel_ack(cfg_wheel_ack),
    .cfg_wheel_rdata(cfg_wheel_rdata),
    .cfg_insert_req(cfg_insert_req),
    .cfg_insert_frame(cfg_insert_frame),
    .cfg_insert_slot(cfg_insert_slot),
    .cfg_insert_ack(cfg_insert_ack),
    .cfg_insert_err(cfg_insert_err),
    .idle(bridge_idle)
  );

  // Update ingress and event queue
  rbs_upd_ingress u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(run),
    .hold(mbist_hold),
    .s_upd_tvalid(s_upd_tvalid),
    .s_upd_tready(s_upd_tready),
    .s_upd_tdata(s_upd_tdata),
    .evq_push(evq_push),
    .evq_frame(evq_push_frame),
    .evq_free(evq_free),
    .sig_a_men(sig_a_men),
    .sig_a_wen(sig_a_wen),
    .sig_a_ren(sig_a_ren),
    .sig_a_addr(sig_a_addr),
    .sig_a_din(sig_a_din),
    .sig_a_bm(sig_a_bm),
    .sig_a_rdata(sig_a_rdata),
    .sig_fwd_valid(sig_fwd_valid),
    .sig_fwd_index(sig_fwd_index),
    .sig_fwd_data(sig_fwd_data),
    .sig_b_valid(sig_b_valid),
    .sig_b_index(sig_b_index),
    .cfg_sig_req(cfg_sig_req),
    .cfg_sig_write(cfg_sig_write),
    .cfg_sig_addr(cfg_sig_addr),
    .cfg_sig_wdata(cfg_sig_wdata),
    .cfg_sig_strb(cfg_sig_strb),
    .cfg_sig_ack(cfg_sig_ack),
    .cfg_sig_rdata(cfg_sig_rdata),
    .idle(ingress_idle)
  );

  rbs_event_queue u_event_queue (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .push(evq_push),
    .push_frame(evq_push_frame),
    .free(evq_free),
    .valid(evq_valid),
    .frame(evq_frame),
    .pop(evq_pop)
  );

  // Scheduler
  rbs_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .run(run),
    .hold(mbist_hold),
    .clear_start(clear_start),
    .tick(tick),
    .evq_valid(evq_valid),
    .evq_frame(evq_frame),
    .evq_pop(evq_pop),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .desc_men(desc_men),
    .desc_wen(desc_wen),
    .desc_ren(desc_ren),
    .desc_addr(desc_addr),
    .desc_din(desc_din),
    .desc_bm(desc_bm),
    .desc_rdata(desc_rdata),
    .head_men(head_men),
    .head_wen(head_wen),
    .head_ren(head_ren),
    .head_addr(head_addr),
    .head_din(head_din),
    .head_bm(head_bm),
    .head_rdata(head_rdata),
    .link_men(link_men),
    .link_wen(link_wen),
    .link_ren(link_ren),
    .link_addr(link_addr),
    .link_din(link_din),
    .link_bm(link_bm),
    .link_rdata(link_rdata),
    .cfg_desc_req(cfg_desc_req),
    .cfg_desc_write(cfg_desc_write),
    .cfg_desc_frame(cfg_desc_frame),
    .cfg_desc_wdata(cfg_desc_wdata),
    .cfg_desc_ack(cfg_desc_ack),
    .cfg_desc_rdata(cfg_desc_rdata),
    .cfg_wheel_req(cfg_wheel_req),
    .cfg_wheel_write(cfg_wheel_write),
    .cfg_wheel_links(cfg_wheel_links),
    .cfg_wheel_addr(cfg_wheel_addr),
    .cfg_wheel_wdata(cfg_wheel_wdata),
    .cfg_wheel_ack(cfg_wheel_ack),
    .cfg_wheel_rdata(cfg_wheel_rdata),
    .cfg_insert_req(cfg_insert_req),
    .cfg_insert_frame(cfg_insert_frame),
    .cfg_insert_slot(cfg_insert_slot),
    .cfg_insert_ack(cfg_insert_ack),
    .cfg_insert_err(cfg_insert_err),
    .busy(busy),
    .active(active),
    .current_slot(current_slot),
    .ev_overrun(ev_overrun),
    .ev_walk_limit(ev_walk_limit),
    .idle(scheduler_idle)
  );

  // Packer, assembly, E2E and egress
  rbs_packer u_packer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .lay_men(lay_men),
    .lay_wen(lay_wen),
    .lay_ren(lay_ren),
    .lay_addr(lay_addr),
    .lay_din(lay_din),
    .lay_bm(lay_bm),
    .lay_rdata(lay_rdata),
    .sig_b_men(sig_b_men),
    .sig_b_ren(sig_b_ren),
    .sig_b_addr(sig_b_addr),
    .sig_b_rdata(sig_b_rdata),
    .sig_b_valid(sig_b_valid),
    .sig_b_index(sig_b_index),
    .sig_fwd_valid(sig_fwd_valid),
    .sig_fwd_index(sig_fwd_index),
    .sig_fwd_data(sig_fwd_data),
    .cfg_lay_req(cfg_lay_req),
    .cfg_lay_write(cfg_lay_write),
    .cfg_lay_addr(cfg_lay_addr),
    .cfg_lay_wdata(cfg_lay_wdata),
    .cfg_lay_ack(cfg_lay_ack),
    .cfg_lay_rdata(cfg_lay_rdata),
    .merge_valid(merge_valid),
    .merge_first(merge_first),
    .merge_write(merge_write),
    .merge_slot(merge_slot),
    .merge_window(merge_window),
    .merge_even_data(merge_even_data),
    .merge_odd_data(merge_odd_data),
    .merge_even_mask(merge_even_mask),
    .merge_odd_mask(merge_odd_mask),
    .frame_done(frame_done),
    .frame_push(frame_push),
    .frame_index(frame_index),
    .frame_length(frame_length),
    .frame_channel(frame_channel),
    .frame_profile(frame_profile),
    .frame_counter_offset(frame_counter_offset),
    .frame_crc_offset(frame_crc_offset),
    .frame_counter(frame_counter),
    .frame_queue_full(frame_queue_full),
    .egb_release(egb_release),
    .packer_idle(packer_idle)
  );

  rbs_assembly u_assembly (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_first(merge_first),
    .merge_write(merge_write),
    .merge_slot(merge_slot),
    .merge_window(merge_window),
    .merge_even_data(merge_even_data),
    .merge_odd_data(merge_odd_data),
    .merge_even_mask(merge_even_mask),
    .merge_odd_mask(merge_odd_mask),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_data(read_data)
  );

  rbs_e2e u_e2e (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_push(frame_push),
    .frame_index(frame_index),
    .frame_length(frame_length),
    .frame_channel(frame_channel),
    .frame_profile(frame_profile),
    .frame_counter_offset(frame_counter_offset),
    .frame_crc_offset(frame_crc_offset),
    .frame_counter(frame_counter),
    .frame_queue_full(frame_queue_full),
    .frame_done(frame_done),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_data(read_data),
    .egb_a_men(egb_a_men),
    .egb_a_wen(egb_a_wen),
    .egb_a_addr(egb_a_addr),
    .egb_a_din(egb_a_din),
    .commit_ptr(commit_ptr),
    .frame_sent(frame_sent),
    .packer_idle(packer_idle),
    .e2e_idle(e2e_idle)
  );

  rbs_egress u_egress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .commit_ptr(commit_ptr),
    .e2e_idle(e2e_idle),
    .egb_b_men(egb_b_men),
    .egb_b_ren(egb_b_ren),
    .egb_b_addr(egb_b_addr),
    .egb_b_rdata(egb_b_rdata),
    .egb_release(egb_release),
    .m_egr_tvalid(m_egr_tvalid),
    .m_egr_tready(m_egr_tready),
    .m_egr_tdata(m_egr_tdata),
    .m_egr_tkeep(m_egr_tkeep),
    .m_egr_tlast(m_egr_tlast),
    .m_egr_tdest(m_egr_tdest),
    .idle(datapath_idle)
  );

  // MBIST controller and TAP
  // The TAP synchronizes the done flag into tck and reads the results only while done is set, and the controller
  // synchronizes the start level into clk_core. The drain also waits for a configuration access that was accepted
  // before hold rose and has not yet left its unit.
  assign engine_idle = bridge_idle & ingress_idle & scheduler_idle & datapath_idle;

  rbs_mbist_ctrl u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .mask(mbist_mask),
    .hold(mbist_hold),
    .engine_idle(engine_idle),
    .clear_start(clear_start),
    .bist_enable(bist_enable),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .collar_fail(collar_fail),
    .collar_fail_addr(collar_fail_addr),
    .busy(mbist_busy),
    .done(mbist_done),
    .cycles(mbist_cycles),
    .fail(mbist_fail),
    .fail_addr(mbist_fail_addr)
  );

  rbs_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_mask(mbist_mask),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_addr(mbist_fail_addr),
    .mbist_cycles(mbist_cycles)
  );

  // Signal values V0 to V3
  // Port A takes updates and configuration accesses, port B serves the packer and only reads.

  rbs_sram_2p_512x32 u_value0 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(sig_a_men[0]),
    .a_wen(sig_a_wen),
    .a_ren(sig_a_ren),
    .a_addr(sig_a_addr),
    .a_din(sig_a_din),
    .a_bm(sig_a_bm),
    .a_rdata(sig_a_rdata[0]),
    .a_macro_men(value_macro_men[0][0]),
    .a_bist_en(value_bist_en[0][0]),
    .a_bist_men(value_bist_men[0][0]),
    .a_bist_wen(value_bist_wen[0][0]),
    .a_bist_ren(value_bist_ren[0][0]),
    .a_bist_addr(value_bist_addr[0][0]),
    .a_bist_din(value_bist_din[0][0]),
    .a_bist_bm(value_bist_bm[0][0]),
    .b_men(sig_b_men[0]),
    .b_wen(1'b0),
    .b_ren(sig_b_ren),
    .b_addr(sig_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(sig_b_rdata[0]),
    .b_macro_men(value_macro_men[0][1]),
    .b_bist_en(value_bist_en[0][1]),
    .b_bist_men(value_bist_men[0][1]),
    .b_bist_wen(value_bist_wen[0][1]),
    .b_bist_ren(value_bist_ren[0][1]),
    .b_bist_addr(value_bist_addr[0][1]),
    .b_bist_din(value_bist_din[0][1]),
    .b_bist_bm(value_bist_bm[0][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b1)
  ) u_collar_value0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_VALUE0]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(value_bist_en[0]),
    .bist_men(value_bist_men[0]),
    .bist_wen(value_bist_wen[0]),
    .bist_ren(value_bist_ren[0]),
    .bist_addr(value_bist_addr[0]),
    .bist_din(value_bist_din[0]),
    .bist_bm(value_bist_bm[0]),
    .rdata({sig_b_rdata[0], sig_a_rdata[0]}),
    .men(value_macro_men[0]),
    .wen({1'b0, sig_a_wen}),
    .ren({sig_b_ren, sig_a_ren}),
    .addr({sig_b_addr, sig_a_addr}),
    .din({32'd0, sig_a_din}),
    .bm({32'd0, sig_a_bm}),
    .fail(collar_fail[MACRO_VALUE0]),
    .fail_addr(collar_fail_addr[MACRO_VALUE0])
  );

  rbs_sram_2p_512x32 u_value1 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(sig_a_men[1]),
    .a_wen(sig_a_wen),
    .a_ren(sig_a_ren),
    .a_addr(sig_a_addr),
    .a_din(sig_a_din),
    .a_bm(sig_a_bm),
    .a_rdata(sig_a_rdata[1]),
    .a_macro_men(value_macro_men[1][0]),
    .a_bist_en(value_bist_en[1][0]),
    .a_bist_men(value_bist_men[1][0]),
    .a_bist_wen(value_bist_wen[1][0]),
    .a_bist_ren(value_bist_ren[1][0]),
    .a_bist_addr(value_bist_addr[1][0]),
    .a_bist_din(value_bist_din[1][0]),
    .a_bist_bm(value_bist_bm[1][0]),
    .b_men(sig_b_men[1]),
    .b_wen(1'b0),
    .b_ren(sig_b_ren),
    .b_addr(sig_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(sig_b_rdata[1]),
    .b_macro_men(value_macro_men[1][1]),
    .b_bist_en(value_bist_en[1][1]),
    .b_bist_men(value_bist_men[1][1]),
    .b_bist_wen(value_bist_wen[1][1]),
    .b_bist_ren(value_bist_ren[1][1]),
    .b_bist_addr(value_bist_addr[1][1]),
    .b_bist_din(value_bist_din[1][1]),
    .b_bist_bm(value_bist_bm[1][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b1)
  ) u_collar_value1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_VALUE0 + 1]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(value_bist_en[1]),
    .bist_men(value_bist_men[1]),
    .bist_wen(value_bist_wen[1]),
    .bist_ren(value_bist_ren[1]),
    .bist_addr(value_bist_addr[1]),
    .bist_din(value_bist_din[1]),
    .bist_bm(value_bist_bm[1]),
    .rdata({sig_b_rdata[1], sig_a_rdata[1]}),
    .men(value_macro_men[1]),
    .wen({1'b0, sig_a_wen}),
    .ren({sig_b_ren, sig_a_ren}),
    .addr({sig_b_addr, sig_a_addr}),
    .din({32'd0, sig_a_din}),
    .bm({32'd0, sig_a_bm}),
    .fail(collar_fail[MACRO_VALUE0 + 1]),
    .fail_addr(collar_fail_addr[MACRO_VALUE0 + 1])
  );

  rbs_sram_2p_512x32 u_value2 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(sig_a_men[2]),
    .a_wen(sig_a_wen),
    .a_ren(sig_a_ren),
    .a_addr(sig_a_addr),
    .a_din(sig_a_din),
    .a_bm(sig_a_bm),
    .a_rdata(sig_a_rdata[2]),
    .a_macro_men(value_macro_men[2][0]),
    .a_bist_en(value_bist_en[2][0]),
    .a_bist_men(value_bist_men[2][0]),
    .a_bist_wen(value_bist_wen[2][0]),
    .a_bist_ren(value_bist_ren[2][0]),
    .a_bist_addr(value_bist_addr[2][0]),
    .a_bist_din(value_bist_din[2][0]),
    .a_bist_bm(value_bist_bm[2][0]),
    .b_men(sig_b_men[2]),
    .b_wen(1'b0),
    .b_ren(sig_b_ren),
    .b_addr(sig_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(sig_b_rdata[2]),
    .b_macro_men(value_macro_men[2][1]),
    .b_bist_en(value_bist_en[2][1]),
    .b_bist_men(value_bist_men[2][1]),
    .b_bist_wen(value_bist_wen[2][1]),
    .b_bist_ren(value_bist_ren[2][1]),
    .b_bist_addr(value_bist_addr[2][1]),
    .b_bist_din(value_bist_din[2][1]),
    .b_bist_bm(value_bist_bm[2][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b1)
  ) u_collar_value2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_VALUE0 + 2]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(value_bist_en[2]),
    .bist_men(value_bist_men[2]),
    .bist_wen(value_bist_wen[2]),
    .bist_ren(value_bist_ren[2]),
    .bist_addr(value_bist_addr[2]),
    .bist_din(value_bist_din[2]),
    .bist_bm(value_bist_bm[2]),
    .rdata({sig_b_rdata[2], sig_a_rdata[2]}),
    .men(value_macro_men[2]),
    .wen({1'b0, sig_a_wen}),
    .ren({sig_b_ren, sig_a_ren}),
    .addr({sig_b_addr, sig_a_addr}),
    .din({32'd0, sig_a_din}),
    .bm({32'd0, sig_a_bm}),
    .fail(collar_fail[MACRO_VALUE0 + 2]),
    .fail_addr(collar_fail_addr[MACRO_VALUE0 + 2])
  );

  rbs_sram_2p_512x32 u_value3 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(sig_a_men[3]),
    .a_wen(sig_a_wen),
    .a_ren(sig_a_ren),
    .a_addr(sig_a_addr),
    .a_din(sig_a_din),
    .a_bm(sig_a_bm),
    .a_rdata(sig_a_rdata[3]),
    .a_macro_men(value_macro_men[3][0]),
    .a_bist_en(value_bist_en[3][0]),
    .a_bist_men(value_bist_men[3][0]),
    .a_bist_wen(value_bist_wen[3][0]),
    .a_bist_ren(value_bist_ren[3][0]),
    .a_bist_addr(value_bist_addr[3][0]),
    .a_bist_din(value_bist_din[3][0]),
    .a_bist_bm(value_bist_bm[3][0]),
    .b_men(sig_b_men[3]),
    .b_wen(1'b0),
    .b_ren(sig_b_ren),
    .b_addr(sig_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(sig_b_rdata[3]),
    .b_macro_men(value_macro_men[3][1]),
    .b_bist_en(value_bist_en[3][1]),
    .b_bist_men(value_bist_men[3][1]),
    .b_bist_wen(value_bist_wen[3][1]),
    .b_bist_ren(value_bist_ren[3][1]),
    .b_bist_addr(value_bist_addr[3][1]),
    .b_bist_din(value_bist_din[3][1]),
    .b_bist_bm(value_bist_bm[3][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b1)
  ) u_collar_value3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_VALUE0 + 3]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(value_bist_en[3]),
    .bist_men(value_bist_men[3]),
    .bist_wen(value_bist_wen[3]),
    .bist_ren(value_bist_ren[3]),
    .bist_addr(value_bist_addr[3]),
    .bist_din(value_bist_din[3]),
    .bist_bm(value_bist_bm[3]),
    .rdata({sig_b_rdata[3], sig_a_rdata[3]}),
    .men(value_macro_men[3]),
    .wen({1'b0, sig_a_wen}),
    .ren({sig_b_ren, sig_a_ren}),
    .addr({sig_b_addr, sig_a_addr}),
    .din({32'd0, sig_a_din}),
    .bm({32'd0, sig_a_bm}),
    .fail(collar_fail[MACRO_VALUE0 + 3]),
    .fail_addr(collar_fail_addr[MACRO_VALUE0 + 3])
  );

  // Layouts L0 to L3

  rbs_sram_1p_512x32 u_layout0 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(lay_men[0]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .rdata(lay_rdata[0]),
    .macro_men(layout_macro_men[0]),
    .bist_en(layout_bist_en[0]),
    .bist_men(layout_bist_men[0]),
    .bist_wen(layout_bist_wen[0]),
    .bist_ren(layout_bist_ren[0]),
    .bist_addr(layout_bist_addr[0]),
    .bist_din(layout_bist_din[0]),
    .bist_bm(layout_bist_bm[0])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_layout0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_LAYOUT0]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(layout_bist_en[0]),
    .bist_men(layout_bist_men[0]),
    .bist_wen(layout_bist_wen[0]),
    .bist_ren(layout_bist_ren[0]),
    .bist_addr(layout_bist_addr[0]),
    .bist_din(layout_bist_din[0]),
    .bist_bm(layout_bist_bm[0]),
    .rdata(lay_rdata[0]),
    .men(layout_macro_men[0]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .fail(collar_fail[MACRO_LAYOUT0]),
    .fail_addr(collar_fail_addr[MACRO_LAYOUT0])
  );

  rbs_sram_1p_512x32 u_layout1 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(lay_men[1]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .rdata(lay_rdata[1]),
    .macro_men(layout_macro_men[1]),
    .bist_en(layout_bist_en[1]),
    .bist_men(layout_bist_men[1]),
    .bist_wen(layout_bist_wen[1]),
    .bist_ren(layout_bist_ren[1]),
    .bist_addr(layout_bist_addr[1]),
    .bist_din(layout_bist_din[1]),
    .bist_bm(layout_bist_bm[1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_layout1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_LAYOUT0 + 1]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(layout_bist_en[1]),
    .bist_men(layout_bist_men[1]),
    .bist_wen(layout_bist_wen[1]),
    .bist_ren(layout_bist_ren[1]),
    .bist_addr(layout_bist_addr[1]),
    .bist_din(layout_bist_din[1]),
    .bist_bm(layout_bist_bm[1]),
    .rdata(lay_rdata[1]),
    .men(layout_macro_men[1]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .fail(collar_fail[MACRO_LAYOUT0 + 1]),
    .fail_addr(collar_fail_addr[MACRO_LAYOUT0 + 1])
  );

  rbs_sram_1p_512x32 u_layout2 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(lay_men[2]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .rdata(lay_rdata[2]),
    .macro_men(layout_macro_men[2]),
    .bist_en(layout_bist_en[2]),
    .bist_men(layout_bist_men[2]),
    .bist_wen(layout_bist_wen[2]),
    .bist_ren(layout_bist_ren[2]),
    .bist_addr(layout_bist_addr[2]),
    .bist_din(layout_bist_din[2]),
    .bist_bm(layout_bist_bm[2])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_layout2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_LAYOUT0 + 2]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(layout_bist_en[2]),
    .bist_men(layout_bist_men[2]),
    .bist_wen(layout_bist_wen[2]),
    .bist_ren(layout_bist_ren[2]),
    .bist_addr(layout_bist_addr[2]),
    .bist_din(layout_bist_din[2]),
    .bist_bm(layout_bist_bm[2]),
    .rdata(lay_rdata[2]),
    .men(layout_macro_men[2]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .fail(collar_fail[MACRO_LAYOUT0 + 2]),
    .fail_addr(collar_fail_addr[MACRO_LAYOUT0 + 2])
  );

  rbs_sram_1p_512x32 u_layout3 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(lay_men[3]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .rdata(lay_rdata[3]),
    .macro_men(layout_macro_men[3]),
    .bist_en(layout_bist_en[3]),
    .bist_men(layout_bist_men[3]),
    .bist_wen(layout_bist_wen[3]),
    .bist_ren(layout_bist_ren[3]),
    .bist_addr(layout_bist_addr[3]),
    .bist_din(layout_bist_din[3]),
    .bist_bm(layout_bist_bm[3])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_layout3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_LAYOUT0 + 3]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(layout_bist_en[3]),
    .bist_men(layout_bist_men[3]),
    .bist_wen(layout_bist_wen[3]),
    .bist_ren(layout_bist_ren[3]),
    .bist_addr(layout_bist_addr[3]),
    .bist_din(layout_bist_din[3]),
    .bist_bm(layout_bist_bm[3]),
    .rdata(lay_rdata[3]),
    .men(layout_macro_men[3]),
    .wen(lay_wen),
    .ren(lay_ren),
    .addr(lay_addr),
    .din(lay_din),
    .bm(lay_bm),
    .fail(collar_fail[MACRO_LAYOUT0 + 3]),
    .fail_addr(collar_fail_addr[MACRO_LAYOUT0 + 3])
  );

  // Descriptors, wheel heads and wheel links

  rbs_sram_1p_512x64 u_desc (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(desc_men),
    .wen(desc_wen),
    .ren(desc_ren),
    .addr(desc_addr),
    .din(desc_din),
    .bm(desc_bm),
    .rdata(desc_rdata),
    .macro_men(desc_macro_men),
    .bist_en(desc_bist_en),
    .bist_men(desc_bist_men),
    .bist_wen(desc_bist_wen),
    .bist_ren(desc_bist_ren),
    .bist_addr(desc_bist_addr),
    .bist_din(desc_bist_din),
    .bist_bm(desc_bist_bm)
  );

  rbs_mbist_collar #(
    .WIDTH(64),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_desc (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_DESC]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(desc_bist_en),
    .bist_men(desc_bist_men),
    .bist_wen(desc_bist_wen),
    .bist_ren(desc_bist_ren),
    .bist_addr(desc_bist_addr),
    .bist_din(desc_bist_din),
    .bist_bm(desc_bist_bm),
    .rdata(desc_rdata),
    .men(desc_macro_men),
    .wen(desc_wen),
    .ren(desc_ren),
    .addr(desc_addr),
    .din(desc_din),
    .bm(desc_bm),
    .fail(collar_fail[MACRO_DESC]),
    .fail_addr(collar_fail_addr[MACRO_DESC])
  );

  rbs_sram_1p_512x16 u_heads (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(head_men),
    .wen(head_wen),
    .ren(head_ren),
    .addr(head_addr),
    .din(head_din),
    .bm(head_bm),
    .rdata(head_rdata),
    .macro_men(head_macro_men),
    .bist_en(head_bist_en),
    .bist_men(head_bist_men),
    .bist_wen(head_bist_wen),
    .bist_ren(head_bist_ren),
    .bist_addr(head_bist_addr),
    .bist_din(head_bist_din),
    .bist_bm(head_bist_bm)
  );

  rbs_mbist_collar #(
    .WIDTH(16),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_heads (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_HEADS]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(head_bist_en),
    .bist_men(head_bist_men),
    .bist_wen(head_bist_wen),
    .bist_ren(head_bist_ren),
    .bist_addr(head_bist_addr),
    .bist_din(head_bist_din),
    .bist_bm(head_bist_bm),
    .rdata(head_rdata),
    .men(head_macro_men),
    .wen(head_wen),
    .ren(head_ren),
    .addr(head_addr),
    .din(head_din),
    .bm(head_bm),
    .fail(collar_fail[MACRO_HEADS]),
    .fail_addr(collar_fail_addr[MACRO_HEADS])
  );

  rbs_sram_1p_512x16 u_links (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .men(link_men),
    .wen(link_wen),
    .ren(link_ren),
    .addr(link_addr),
    .din(link_din),
    .bm(link_bm),
    .rdata(link_rdata),
    .macro_men(link_macro_men),
    .bist_en(link_bist_en),
    .bist_men(link_bist_men),
    .bist_wen(link_bist_wen),
    .bist_ren(link_bist_ren),
    .bist_addr(link_bist_addr),
    .bist_din(link_bist_din),
    .bist_bm(link_bist_bm)
  );

  rbs_mbist_collar #(
    .WIDTH(16),
    .WORDS(512),
    .TWO_PORT(1'b0)
  ) u_collar_links (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_LINKS]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(link_bist_en),
    .bist_men(link_bist_men),
    .bist_wen(link_bist_wen),
    .bist_ren(link_bist_ren),
    .bist_addr(link_bist_addr),
    .bist_din(link_bist_din),
    .bist_bm(link_bist_bm),
    .rdata(link_rdata),
    .men(link_macro_men),
    .wen(link_wen),
    .ren(link_ren),
    .addr(link_addr),
    .din(link_din),
    .bm(link_bm),
    .fail(collar_fail[MACRO_LINKS]),
    .fail_addr(collar_fail_addr[MACRO_LINKS])
  );

  // Egress buffer E0 (bits 31:0) and E1 (bits 63:32)
  // Port A only writes whole beats from the E2E unit, port B only reads for the egress unit.

  rbs_sram_2p_256x32 u_egress0 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(egb_a_men),
    .a_wen(egb_a_wen),
    .a_ren(1'b0),
    .a_addr(egb_a_addr),
    .a_din(egb_a_din[31:0]),
    .a_bm({32{1'b1}}),
    .a_rdata(egb_a_rdata[0]),
    .a_macro_men(egress_macro_men[0][0]),
    .a_bist_en(egress_bist_en[0][0]),
    .a_bist_men(egress_bist_men[0][0]),
    .a_bist_wen(egress_bist_wen[0][0]),
    .a_bist_ren(egress_bist_ren[0][0]),
    .a_bist_addr(egress_bist_addr[0][0]),
    .a_bist_din(egress_bist_din[0][0]),
    .a_bist_bm(egress_bist_bm[0][0]),
    .b_men(egb_b_men),
    .b_wen(1'b0),
    .b_ren(egb_b_ren),
    .b_addr(egb_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(egb_b_rdata[31:0]),
    .b_macro_men(egress_macro_men[0][1]),
    .b_bist_en(egress_bist_en[0][1]),
    .b_bist_men(egress_bist_men[0][1]),
    .b_bist_wen(egress_bist_wen[0][1]),
    .b_bist_ren(egress_bist_ren[0][1]),
    .b_bist_addr(egress_bist_addr[0][1]),
    .b_bist_din(egress_bist_din[0][1]),
    .b_bist_bm(egress_bist_bm[0][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(256),
    .TWO_PORT(1'b1)
  ) u_collar_egress0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_EGRESS0]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(egress_bist_en[0]),
    .bist_men(egress_bist_men[0]),
    .bist_wen(egress_bist_wen[0]),
    .bist_ren(egress_bist_ren[0]),
    .bist_addr(egress_bist_addr[0]),
    .bist_din(egress_bist_din[0]),
    .bist_bm(egress_bist_bm[0]),
    .rdata({egb_b_rdata[31:0], egb_a_rdata[0]}),
    .men(egress_macro_men[0]),
    .wen({1'b0, egb_a_wen}),
    .ren({egb_b_ren, 1'b0}),
    .addr({egb_b_addr, egb_a_addr}),
    .din({32'd0, egb_a_din[31:0]}),
    .bm({32'd0, {32{1'b1}}}),
    .fail(collar_fail[MACRO_EGRESS0]),
    .fail_addr(collar_fail_addr[MACRO_EGRESS0])
  );

  rbs_sram_2p_256x32 u_egress1 (
    .clk(clk_core),
    .mem_block(core_mem_block),
    .test_mode(test_mode),
    .a_men(egb_a_men),
    .a_wen(egb_a_wen),
    .a_ren(1'b0),
    .a_addr(egb_a_addr),
    .a_din(egb_a_din[63:32]),
    .a_bm({32{1'b1}}),
    .a_rdata(egb_a_rdata[1]),
    .a_macro_men(egress_macro_men[1][0]),
    .a_bist_en(egress_bist_en[1][0]),
    .a_bist_men(egress_bist_men[1][0]),
    .a_bist_wen(egress_bist_wen[1][0]),
    .a_bist_ren(egress_bist_ren[1][0]),
    .a_bist_addr(egress_bist_addr[1][0]),
    .a_bist_din(egress_bist_din[1][0]),
    .a_bist_bm(egress_bist_bm[1][0]),
    .b_men(egb_b_men),
    .b_wen(1'b0),
    .b_ren(egb_b_ren),
    .b_addr(egb_b_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_rdata(egb_b_rdata[63:32]),
    .b_macro_men(egress_macro_men[1][1]),
    .b_bist_en(egress_bist_en[1][1]),
    .b_bist_men(egress_bist_men[1][1]),
    .b_bist_wen(egress_bist_wen[1][1]),
    .b_bist_ren(egress_bist_ren[1][1]),
    .b_bist_addr(egress_bist_addr[1][1]),
    .b_bist_din(egress_bist_din[1][1]),
    .b_bist_bm(egress_bist_bm[1][1])
  );

  rbs_mbist_collar #(
    .WIDTH(32),
    .WORDS(256),
    .TWO_PORT(1'b1)
  ) u_collar_egress1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_enable(bist_enable[MACRO_EGRESS0 + 1]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_final(op_final),
    .op_data(op_data),
    .op_addr(op_addr),
    .op_clear(op_clear),
    .bist_en(egress_bist_en[1]),
    .bist_men(egress_bist_men[1]),
    .bist_wen(egress_bist_wen[1]),
    .bist_ren(egress_bist_ren[1]),
    .bist_addr(egress_bist_addr[1]),
    .bist_din(egress_bist_din[1]),
    .bist_bm(egress_bist_bm[1]),
    .rdata({egb_b_rdata[63:32], egb_a_rdata[1]}),
    .men(egress_macro_men[1]),
    .wen({1'b0, egb_a_wen}),
    .ren({egb_b_ren, 1'b0}),
    .addr({egb_b_addr, egb_a_addr}),
    .din({32'd0, egb_a_din[63:32]}),
    .bm({32'd0, {32{1'b1}}}),
    .fail(collar_fail[MACRO_EGRESS0 + 1]),
    .fail_addr(collar_fail_addr[MACRO_EGRESS0 + 1])
  );

endmodule
