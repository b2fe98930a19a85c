// Update ingress

module rbs_upd_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             hold,
  input  logic             s_upd_tvalid,
  output logic             s_upd_tready,
  input  logic [63:0]      s_upd_tdata,
  output logic             evq_push,
  output logic [8:0]       evq_frame,
  input  logic [4:0]       evq_free,
  output logic [3:0]       sig_a_men,
  output logic             sig_a_wen,
  output logic             sig_a_ren,
  output logic [8:0]       sig_a_addr,
  output logic [31:0]      sig_a_din,
  output logic [31:0]      sig_a_bm,
  input  logic [3:0][31:0] sig_a_rdata,
  output logic             sig_fwd_valid,
  output logic [10:0]      sig_fwd_index,
  output logic [31:0]      sig_fwd_data,
  input  logic             sig_b_valid,
  input  logic [10:0]      sig_b_index,
  input  logic             cfg_sig_req,
  input  logic             cfg_sig_write,
  input  logic [10:0]      cfg_sig_addr,
  input  logic [31:0]      cfg_sig_wdata,
  input  logic [3:0]       cfg_sig_strb,
  output logic             cfg_sig_ack,
  output logic [31:0]      cfg_sig_rdata,
  output logic             idle
);

  // Pin stage
  logic        update_valid;
  logic [31:0] update_value;
  logic [10:0] update_index;
  logic [8:0]  update_frame;
  logic        update_trigger;

  // Port stage, the access that port A performs in this cycle
  logic        port_valid;
  logic        port_config;
  logic        port_write;
  logic        port_partial;
  logic [3:0]  port_bank;
  logic [10:0] port_index;
  logic [31:0] port_data;
  logic [31:0] port_mask;
  logic        port_push;
  logic [8:0]  port_frame;

  // Configuration access
  logic        config_busy;
  logic        config_slot;
  logic        config_start;
  logic        config_partial;
  logic        config_done;
  logic        read_stage;
  logic [1:0]  read_bank;

  logic        accept;
  logic        collision;
  logic        update_take;
  logic        partial_next;
  logic [2:0]  triggers_open;
  logic        queue_room;

  assign accept = s_upd_tvalid & s_upd_tready;

  // A partial write must not meet a packer read of its word, because the bytes it keeps
  // cannot be forwarded. The port stage then holds the write for another cycle.
  assign collision = port_partial & sig_b_valid & (sig_b_index == port_index);

  assign update_take = update_valid & ~config_slot & ~collision;

  // Register the beat at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_value <= '0;
      update_index <= '0;
      update_frame <= '0;
      update_trigger <= 1'b0;
    end else if (accept) begin
      update_valid <= 1'b1;
      update_value <= s_upd_tdata[31:0];
      update_index <= s_upd_tdata[42:32];
      update_frame <= s_upd_tdata[56:48];
      update_trigger <= s_upd_tdata[63] & run;
    end else if (update_take) begin
      update_valid <= 1'b0;
    end
  end

  // Plan a configuration access one cycle ahead so that the ready output can fall with it
  assign config_start = cfg_sig_req & ~config_busy;
  assign config_partial = cfg_sig_write & (cfg_sig_strb != 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_busy <= 1'b0;
      config_slot <= 1'b0;
      config_done <= 1'b0;
    end else begin
      config_slot <= config_start;
      config_done <= cfg_sig_ack;
      if (config_start) begin
        config_busy <= 1'b1;
      end else if (config_done) begin
        config_busy <= 1'b0;
      end
    end
  end

  // Load the port stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_config <= 1'b0;
      port_write <= 1'b0;
      port_partial <= 1'b0;
      port_bank <= '0;
      port_index <= '0;
      port_data <= '0;
      port_mask <= '0;
      port_push <= 1'b0;
      port_frame <= '0;
    end else if (!collision) begin
      if (config_slot) begin
        port_valid <= 1'b1;
        port_config <= 1'b1;
        port_write <= cfg_sig_write;
        port_partial <= config_partial;
        port_bank <= 4'b0001 << cfg_sig_addr[10:9];
        port_index <= cfg_sig_addr;
        port_data <= cfg_sig_wdata;
        port_mask <= {{8{cfg_sig_strb[3]}}, {8{cfg_sig_strb[2]}}, {8{cfg_sig_strb[1]}}, {8{cfg_sig_strb[0]}}};
        port_push <= 1'b0;
      end else if (update_valid) begin
        port_valid <= 1'b1;
        port_config <= 1'b0;
        port_write <= 1'b1;
        port_partial <= 1'b0;
        port_bank <= 4'b0001 << update_index[10:9];
        port_index <= update_index;
        port_data <= update_value;
        port_mask <= '1;
        port_push <= update_trigger;
        port_frame <= update_frame;
      end else begin
        port_valid <= 1'b0;
        port_config <= 1'b0;
        port_write <= 1'b0;
        port_partial <= 1'b0;
        port_push <= 1'b0;
      end
    end
  end

  // Drive port A
  assign sig_a_men = (port_valid & ~collision) ? port_bank : 4'b0000;
  assign sig_a_wen = port_write;
  assign sig_a_ren = ~port_write;
  assign sig_a_addr = port_index[8:0];
  assign sig_a_din = port_data;
  assign sig_a_bm = port_mask;

  // Forward whole-word writes to the packer
  assign sig_fwd_valid = port_valid & port_write & ~port_partial;
  assign sig_fwd_index = port_index;
  assign sig_fwd_data = port_data;

  // Push the trigger with its write
  assign evq_push = port_valid & port_push;
  assign evq_frame = port_frame;

  // Answer the configuration access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_bank <= '0;
      cfg_sig_ack <= 1'b0;
    end else begin
      read_stage <= port_valid & port_config & ~port_write;
      cfg_sig_ack <= (port_valid & port_config & port_write & ~collision) | read_stage;
      if (port_valid & port_config & ~port_write) begin
        read_bank <= port_index[10:9];
      end
    end
  end

  assign cfg_sig_rdata = sig_a_rdata[read_bank];

  // Count triggers that may still need a queue entry: the one pushed now, the one in the pin
  // stage, the beat arriving now and the beat that the next ready allows.
  assign triggers_open = {2'b00, evq_push} + {2'b00, update_valid & update_trigger} + {2'b00, s_upd_tready} + 3'd1;
  assign queue_room = (evq_free >= {2'b00, triggers_open});

  // Keep the pin stage free whenever ready is high
  assign partial_next = (config_slot & config_partial) | collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_upd_tready <= 1'b0;
    end else begin
      s_upd_tready <= ~hold & ~config_start & ~partial_next & queue_room;
    end
  end

  assign idle = ~update_valid & ~port_valid & ~config_busy;

endmodule
