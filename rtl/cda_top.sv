// ============================================================================
// cda_top.sv
// Consolidated depth appliance, device top level
// ============================================================================

module cda_top
  import cda_pkg::*;
(
  input  logic        clk_25m,
  input  logic        reset_n,
  output logic [3:0]  led,

  // Feed PHYs
  input  logic [5:0]  feed_rxc,
  input  logic [23:0] feed_rxd,
  input  logic [5:0]  feed_rx_ctl,
  output logic [5:0]  feed_txc,
  output logic [23:0] feed_txd,
  output logic [5:0]  feed_tx_ctl,

  // Publish PHYs
  output logic [1:0]  pub_txc,
  output logic [7:0]  pub_txd,
  output logic [1:0]  pub_tx_ctl,
  // Receive side of the publish PHYs, unused but part of the pin plan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  pub_rxc,
  input  logic [7:0]  pub_rxd,
  input  logic [1:0]  pub_rx_ctl,
  /* verilator lint_on UNUSEDSIGNAL */

  // PHY management
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SRAM
  output logic        sram_clk,
  output logic        sram_clk_fb_out,
  input  logic        sram_clk_fb_in,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_adv_ld,
  output logic        sram_we_n,
  output logic        sram_cke_n,
  output logic        sram_oe_n,
  output logic        sram_ce1_n,
  output logic        sram_ce2,
  output logic        sram_ce3_n,
  output logic [3:0]  sram_bw_n,

  // USB bridge
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  localparam int NUM_TARGETS = 10;
  localparam int TARGET_HOST = 0;
  localparam int TARGET_FEED = 1;
  localparam int TARGET_ENG  = 7;
  localparam int TARGET_SRAM = 8;
  localparam int TARGET_TX   = 9;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk_host;
  logic       clk_tx;
  logic       clk_tx90;
  logic       clk_eng;
  logic       clk_sram;
  logic       pll_locked;
  logic       rst_host;
  logic [5:0] rst_rx;
  logic       rst_eng;
  logic       rst_sram;
  logic       rst_tx;
  logic [8:0] domain_reset;
  logic [9:0] reset_status;

  assign clk_host = usb_clkout;

  cda_clocks clocks (
    .clk_25m      (clk_25m),
    .reset_n      (reset_n),
    .clk_host     (clk_host),
    .rx_clk       (feed_rxc),
    .clk_tx       (clk_tx),
    .clk_tx90     (clk_tx90),
    .clk_eng      (clk_eng),
    .clk_sram     (clk_sram),
    .pll_locked   (pll_locked),
    .rst_host     (rst_host),
    .rst_rx       (rst_rx),
    .rst_eng      (rst_eng),
    .rst_sram     (rst_sram),
    .rst_tx       (rst_tx),
    .domain_reset (domain_reset),
    .reset_status (reset_status)
  );

  // ==========================================================================
  // Host bridge
  // ==========================================================================

  logic [NUM_TARGETS-1:0] target_req;
  logic                   target_write;
  logic [15:0]            target_addr;
  logic [31:0]            target_wdata;
  logic [NUM_TARGETS-1:0] target_ack;
  logic [31:0]            target_rdata  [NUM_TARGETS];
  reg_status_e            target_status [NUM_TARGETS];

  host_bridge #(.NUM_TARGETS(NUM_TARGETS)) bridge (
    .clk_host      (clk_host),
    .rst_host      (rst_host),
    .usb_d         (usb_d),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .target_req    (target_req),
    .target_write  (target_write),
    .target_addr   (target_addr),
    .target_wdata  (target_wdata),
    .target_ack    (target_ack),
    .target_rdata  (target_rdata),
    .target_status (target_status)
  );

  // ==========================================================================
  // Host registers
  // ==========================================================================

  logic [NUM_VENUES-1:0] venue_enable;
  logic [NUM_VENUES-1:0] host_fault;
  logic                  phy_reset_request;
  logic                  mdc;
  logic                  mdio_out;
  logic                  mdio_release;
  logic                  mdio_in;

  host_regs host_registers (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .reg_req          (target_req[TARGET_HOST]),
    .reg_write        (target_write),
    .reg_addr         (target_addr[7:0]),
    .reg_wdata        (target_wdata),
    .reg_ack          (target_ack[TARGET_HOST]),
    .reg_rdata        (target_rdata[TARGET_HOST]),
    .reg_status       (target_status[TARGET_HOST]),
    .domain_reset     (domain_reset),
    .reset_status     (reset_status),
    .clk_eng          (clk_eng),
    .rst_eng          (rst_eng),
    .venue_enable_eng  (venue_enable),
    .venue_fault_eng   (host_fault),
    .phy_reset_request (phy_reset_request),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_release      (mdio_release),
    .mdio_in           (mdio_in)
  );

  // ==========================================================================
  // Feed ports
  // ==========================================================================

  logic [NUM_VENUES-1:0] rec_valid;
  logic [NUM_VENUES-1:0] rec_ready;
  logic [NUM_VENUES-1:0] rec_in_reset;
  feed_record_t          rec [NUM_VENUES];
  logic [NUM_VENUES-1:0] port_fault;
  logic [NUM_VENUES-1:0] link_up;
  logic [NUM_VENUES-1:0] clock_alive;

  for (genvar n = 0; n < NUM_VENUES; n++) begin : feed
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    reg_status_e reg_status;

    reg_cdc #(.ADDR_W(8)) crossing (
      .clk_host        (clk_host),
      .rst_host        (rst_host),
      .host_req        (target_req[TARGET_FEED + n]),
      .host_write      (target_write),
      .host_addr       (target_addr[7:0]),
      .host_wdata      (target_wdata),
      .host_ack        (target_ack[TARGET_FEED + n]),
      .host_rdata      (target_rdata[TARGET_FEED + n]),
      .host_status     (target_status[TARGET_FEED + n]),
      .target_in_reset (reset_status[n]),
      .clk             (feed_rxc[n]),
      .rst             (rst_rx[n]),
      .reg_req         (reg_req),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr),
      .reg_wdata       (reg_wdata),
      .reg_ack         (reg_ack),
      .reg_rdata       (reg_rdata),
      .reg_status      (reg_status)
    );

    feed_port #(.PORT(n)) port (
      .rx_clk       (feed_rxc[n]),
      .rx_rst       (rst_rx[n]),
      .rgmii_rxd    (feed_rxd[4*n +: 4]),
      .rgmii_rx_ctl (feed_rx_ctl[n]),
      .clk_eng      (clk_eng),
      .rst_eng      (rst_eng),
      .rec_valid    (rec_valid[n]),
      .rec_ready    (rec_ready[n]),
      .rec_in_reset (rec_in_reset[n]),
      .rec          (rec[n]),
      .port_fault   (port_fault[n]),
      .link_up      (link_up[n]),
      .clock_alive  (clock_alive[n]),
      .reg_req      (reg_req),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .reg_status   (reg_status)
    );
  end

  // Feed transmit side idles with a running clock. TXC has no reset, so the
  // PHYs keep their clock through a transmit reset.
  for (genvar n = 0; n < NUM_VENUES; n++) begin : feed_tx
    cda_oddr clock_out (
      .clk (clk_tx90), .rst (1'b0), .d0 (1'b1), .d1 (1'b0), .q (feed_txc[n])
    );
  end

  assign feed_txd    = '0;
  assign feed_tx_ctl = '0;

  // ==========================================================================
  // Merge and adjust
  // ==========================================================================

  logic [NUM_VENUES-1:0]    venue_accept;
  logic [NUM_VENUES-1:0]    venue_wait;
  logic [NUM_VENUES-1:0]    venue_out;
  logic [3*NUM_VENUES-1:0]  venue_state;
  logic [3*NUM_VENUES-1:0]  venue_state_shown;
  logic                     clear_active;
  logic                     marker_valid;
  logic [VENUE_W-1:0]       marker_venue;
  feed_kind_e               marker_kind;
  logic                     int_op_valid;
  logic                     int_op_ready;
  engine_op_t               int_op;
  logic                     int_op_lock;
  logic                     int_op_unlock;
  logic                     refresh_valid;
  logic                     refresh_ready;
  logic [INSTR_W-1:0]       refresh_instrument;
  logic                     host_read_valid;
  logic                     host_read_ready;
  logic [INSTR_W-1:0]       host_read_instrument;
  logic                     host_read_side;
  logic                     cost_req;
  logic                     cost_write;
  logic [VENUE_W-1:0]       cost_venue;
  logic [INSTR_W-1:0]       cost_instrument;
  logic                     cost_side;
  logic [COST_W-1:0]        cost_wdata;
  logic                     cost_ack;
  logic [COST_W-1:0]        cost_rdata;
  reg_status_e              cost_status;
  logic [1:0]               op_valid;
  logic [1:0]               op_ready;
  engine_op_t               op;
  logic [SEQ_W-1:0]         merge_seq_next;
  logic [31:0]              merge_ops;
  logic [31:0]              adjust_range;

  // Testbench trace, read by hierarchical name only
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     trace_op_valid;
  engine_op_t               trace_op;
  logic [31:0]              trace_record_seq;
  logic [1:0]               trace_pub_valid;
  logic [SEQ_W-1:0]         trace_pub_seq [2];
  publish_delta_t           trace_pub_delta [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar v = 0; v < NUM_VENUES; v++) begin : venue_view
    assign venue_out[v] = venue_state[3*v +: 3] == VENUE_OUT;

    // A venue waiting behind a CLEAR sweep reads as PURGE, because a
    // snapshot that begins before the sweep ends is ignored
    assign venue_state_shown[3*v +: 3] =
      (clear_active && venue_state[3*v +: 3] == VENUE_WAIT_SNAPSHOT) ? VENUE_PURGE
                                                                      : venue_state[3*v +: 3];
  end

  merge_adjust merge (
    .clk_eng              (clk_eng),
    .rst_eng              (rst_eng),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_in_reset         (rec_in_reset),
    .rec                  (rec),
    .venue_accept         (venue_accept),
    .venue_wait           (venue_wait),
    .venue_out            (venue_out),
    .marker_valid         (marker_valid),
    .marker_venue         (marker_venue),
    .marker_kind          (marker_kind),
    .int_op_valid         (int_op_valid),
    .int_op_ready         (int_op_ready),
    .int_op               (int_op),
    .int_op_lock          (int_op_lock),
    .int_op_unlock        (int_op_unlock),
    .refresh_valid        (refresh_valid),
    .refresh_ready        (refresh_ready),
    .refresh_instrument   (refresh_instrument),
    .host_read_valid      (host_read_valid),
    .host_read_ready      (host_read_ready),
    .host_read_instrument (host_read_instrument),
    .host_read_side       (host_read_side),
    .cost_req             (cost_req),
    .cost_write           (cost_write),
    .cost_venue           (cost_venue),
    .cost_instrument      (cost_instrument),
    .cost_side            (cost_side),
    .cost_wdata           (cost_wdata),
    .cost_ack             (cost_ack),
    .cost_rdata           (cost_rdata),
    .cost_status          (cost_status),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op                   (op),
    .trace_op_valid       (trace_op_valid),
    .trace_op             (trace_op),
    .trace_record_seq     (trace_record_seq),
    .merge_seq_next       (merge_seq_next),
    .merge_ops            (merge_ops),
    .adjust_range         (adjust_range)
  );

  // ==========================================================================
  // Ladder engines
  // ==========================================================================

  logic [2*NUM_SLOTS*QTY_W-1:0] purge_words [2];
  logic [1:0]                   purge_consumed;
  logic [1:0]                   purge_consumed_buffer;
  logic [1:0]                   comp_valid;
  logic [1:0]                   comp_ready;
  completion_t                  comp [2];
  logic [2:0]                   sreq_valid;
  logic [2:0]                   sreq_ready;
  sram_request_t                sreq [3];
  logic [31:0]                  depth_drop_count [2];
  logic [31:0]                  correct_stale_count [2];
  logic [1:0]                   correct_unsure;
  logic [31:0]                  correct_unsure_count [2];

  for (genvar s = 0; s < 2; s++) begin : engine
    ladder_engine #(.SIDE(s[0])) ladder (
      .clk_eng               (clk_eng),
      .rst_eng               (rst_eng),
      .op_valid              (op_valid[s]),
      .op_ready              (op_ready[s]),
      .op                    (op),
      .purge_words           (purge_words[s]),
      .purge_consumed        (purge_consumed[s]),
      .purge_consumed_buffer (purge_consumed_buffer[s]),
      .comp_valid            (comp_valid[s]),
      .comp_ready            (comp_ready[s]),
      .comp                  (comp[s]),
      .sreq_valid            (sreq_valid[s]),
      .sreq_ready            (sreq_ready[s]),
      .sreq                  (sreq[s]),
      // Venue control issues the CLEAR sweep and tracks it itself
      /* verilator lint_off PINCONNECTEMPTY */
      .busy_clear            (),
      /* verilator lint_on PINCONNECTEMPTY */
      .depth_drop_count      (depth_drop_count[s]),
      .correct_stale_count   (correct_stale_count[s]),
      .correct_unsure        (correct_unsure[s]),
      .correct_unsure_count  (correct_unsure_count[s])
    );
  end

  // ==========================================================================
  // Venue control
  // ==========================================================================

  logic                       sret_valid;
  logic                       sret_ready;
  sram_return_t               sret;
  logic                       sweep_active;
  logic                       sweep_start;
  logic                       sram_in_reset;
  logic [1:0]                 refresh_room;
  logic                       refresh_counted;

  logic                       sram_idle;
  logic [NUM_INSTRUMENTS-1:0] port_table;
  logic                       port_table_write;
  logic [INSTR_W-1:0]         port_table_instrument;
  logic [NUM_VENUES-1:0]      venue_fault_event;
  logic [NUM_VENUES-1:0]      snapshot_ignored_event;
  logic [31:0]                purge_sweeps;
  logic [31:0]                snapshot_ignored_count;

  venue_control venues (
    .clk_eng                   (clk_eng),
    .rst_eng                   (rst_eng),
    .marker_valid              (marker_valid),
    .marker_venue              (marker_venue),
    .marker_kind               (marker_kind),
    .venue_accept              (venue_accept),
    .venue_wait                (venue_wait),
    .venue_state               (venue_state),
    .clear_active              (clear_active),
    .port_fault                (port_fault),
    .venue_enable              (venue_enable),
    .host_fault                (host_fault),
    .int_op_valid              (int_op_valid),
    .int_op_ready              (int_op_ready),
    .int_op                    (int_op),
    .int_op_lock               (int_op_lock),
    .int_op_unlock             (int_op_unlock),
    .sreq_valid                (sreq_valid[2]),
    .sreq_ready                (sreq_ready[2]),
    .sreq                      (sreq[2]),
    .sret_valid                (sret_valid),
    .sret_ready                (sret_ready),
    .sret                      (sret),
    .purge_words_bid           (purge_words[0]),
    .purge_words_ask           (purge_words[1]),
    .purge_consumed_bid        (purge_consumed[0]),
    .purge_consumed_buffer_bid (purge_consumed_buffer[0]),
    .purge_consumed_ask        (purge_consumed[1]),
    .purge_consumed_buffer_ask (purge_consumed_buffer[1]),
    .sweep_active              (sweep_active),
    .sweep_start               (sweep_start),
    .sram_in_reset             (sram_in_reset),
    .sram_idle                 (sram_idle),
    .correct_unsure            (correct_unsure),
    .port_table                (port_table),
    .refresh_room              (refresh_room),
    .refresh_counted           (refresh_counted),
    .clear_fault_status        ({NUM_VENUES{1'b1}}),
    .clear_ignored_status      ({NUM_VENUES{1'b1}}),
    .fault_status              (venue_fault_event),
    .ignored_status            (snapshot_ignored_event),
    .purge_sweeps              (purge_sweeps),
    .snapshot_ignored_count    (snapshot_ignored_count)
  );

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [19:0] bus_address;
  logic        bus_select;
  logic        bus_write;
  logic [35:0] bus_write_data;
  logic        bus_drive;
  logic [35:0] bus_read_data;

  logic        sram_reg_req;
  logic        sram_reg_write;
  logic [7:0]  sram_reg_addr;
  logic [31:0] sram_reg_wdata;
  logic        sram_reg_ack;
  logic [31:0] sram_reg_rdata;
  reg_status_e sram_reg_status;

  reg_cdc #(.ADDR_W(8)) sram_crossing (
    .clk_host        (clk_host),
    .rst_host        (rst_host),
    .host_req        (target_req[TARGET_SRAM]),
    .host_write      (target_write),
    .host_addr       (target_addr[7:0]),
    .host_wdata      (target_wdata),
    .host_ack        (target_ack[TARGET_SRAM]),
    .host_rdata      (target_rdata[TARGET_SRAM]),
    .host_status     (target_status[TARGET_SRAM]),
    .target_in_reset (reset_status[7]),
    .clk             (clk_sram),
    .rst             (rst_sram),
    .reg_req         (sram_reg_req),
    .reg_write       (sram_reg_write),
    .reg_addr        (sram_reg_addr),
    .reg_wdata       (sram_reg_wdata),
    .reg_ack         (sram_reg_ack),
    .reg_rdata       (sram_reg_rdata),
    .reg_status      (sram_reg_status)
  );

  sram_controller sram (
    .clk_sram       (clk_sram),
    .rst_sram       (rst_sram),
    .clk_eng        (clk_eng),
    .rst_eng        (rst_eng),
    .sreq_valid     (sreq_valid),
    .sreq_ready     (sreq_ready),
    .sreq           (sreq),
    .sret_valid     (sret_valid),
    .sret_ready     (sret_ready),
    .sret           (sret),
    .sram_idle      (sram_idle),
    .in_reset       (sram_in_reset),
    .bus_address    (bus_address),
    .bus_select     (bus_select),
    .bus_write      (bus_write),
    .bus_write_data (bus_write_data),
    .bus_drive      (bus_drive),
    .bus_read_data  (bus_read_data),
    .reg_req        (sram_reg_req),
    .reg_write      (sram_reg_write),
    .reg_addr       (sram_reg_addr),
    .reg_wdata      (sram_reg_wdata),
    .reg_ack        (sram_reg_ack),
    .reg_rdata      (sram_reg_rdata),
    .reg_status     (sram_reg_status)
  );

  sram_io sram_pads (
    .clk_sram        (clk_sram),
    .clk_sram_forward(clk_sram),
    .rst_sram        (rst_sram),
    .bus_address     (bus_address),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_write_data  (bus_write_data),
    .bus_drive       (bus_drive),
    .bus_read_data   (bus_read_data),
    .sram_clk        (sram_clk),
    .sram_clk_fb_out (sram_clk_fb_out),
    .sram_clk_fb_in  (sram_clk_fb_in),
    .sram_a          (sram_a),
    .sram_dq         (sram_dq),
    .sram_adv_ld     (sram_adv_ld),
    .sram_we_n       (sram_we_n),
    .sram_cke_n      (sram_cke_n),
    .sram_oe_n       (sram_oe_n),
    .sram_ce1_n      (sram_ce1_n),
    .sram_ce2        (sram_ce2),
    .sram_ce3_n      (sram_ce3_n),
    .sram_bw_n       (sram_bw_n)
  );

  // ==========================================================================
  // Delta unit
  // ==========================================================================

  logic [31:0]    high_water;
  logic           host_beat_valid;
  completion_t    host_beat;
  logic [1:0]     pub_valid;
  logic [1:0]     pub_ready;
  publish_delta_t pub_delta [2];
  logic [7:0]     pub_used [2];
  logic [1:0]     tx_in_reset;
  logic [31:0]    delta_negative;
  logic [31:0]    delta_marks;
  logic [31:0]    delta_refreshes;

  delta_unit deltas (
    .clk_eng            (clk_eng),
    .rst_eng            (rst_eng),
    .comp_valid         (comp_valid),
    .comp_ready         (comp_ready),
    .comp               (comp),
    .refresh_valid      (refresh_valid),
    .refresh_ready      (refresh_ready),
    .refresh_instrument (refresh_instrument),
    .sweep_active       (sweep_active),
    .sweep_start        (sweep_start),
    .refresh_room       (refresh_room),
    .refresh_counted    (refresh_counted),
    .port_table         (port_table),
    .table_write        (port_table_write),
    .table_instrument   (port_table_instrument),
    .high_water         (high_water),
    .host_read_valid    (host_beat_valid),
    .host_read_beat     (host_beat),
    .pub_valid          (pub_valid),
    .pub_ready          (pub_ready),
    .pub_delta          (pub_delta),
    .pub_used           (pub_used),
    .tx_in_reset        (tx_in_reset),
    .trace_pub_valid    (trace_pub_valid),
    .trace_pub_seq      (trace_pub_seq),
    .trace_pub_delta    (trace_pub_delta),
    .negative_count     (delta_negative),
    .mark_count         (delta_marks),
    .refresh_count      (delta_refreshes)
  );

  // ==========================================================================
  // Publish ports
  // ==========================================================================

  logic        tx_reg_req;
  logic        tx_reg_write;
  logic [8:0]  tx_reg_addr;
  logic [31:0] tx_reg_wdata;
  logic        tx_reg_ack;
  logic [31:0] tx_reg_rdata;
  reg_status_e tx_reg_status;
  logic [1:0]  pub_reg_req;
  logic        pub_reg_write;
  logic [7:0]  pub_reg_addr;
  logic [31:0] pub_reg_wdata;
  logic [1:0]  pub_reg_ack;
  logic [31:0] pub_reg_rdata [2];
  reg_status_e pub_reg_status [2];

  reg_cdc #(.ADDR_W(9)) tx_crossing (
    .clk_host        (clk_host),
    .rst_host        (rst_host),
    .host_req        (target_req[TARGET_TX]),
    .host_write      (target_write),
    .host_addr       (target_addr[8:0]),
    .host_wdata      (target_wdata),
    .host_ack        (target_ack[TARGET_TX]),
    .host_rdata      (target_rdata[TARGET_TX]),
    .host_status     (target_status[TARGET_TX]),
    .target_in_reset (reset_status[8]),
    .clk             (clk_tx),
    .rst             (rst_tx),
    .reg_req         (tx_reg_req),
    .reg_write       (tx_reg_write),
    .reg_addr        (tx_reg_addr),
    .reg_wdata       (tx_reg_wdata),
    .reg_ack         (tx_reg_ack),
    .reg_rdata       (tx_reg_rdata),
    .reg_status      (tx_reg_status)
  );

  reg_split tx_split (
    .clk         (clk_tx),
    .rst         (rst_tx),
    .reg_req     (tx_reg_req),
    .reg_write   (tx_reg_write),
    .reg_addr    (tx_reg_addr),
    .reg_wdata   (tx_reg_wdata),
    .reg_ack     (tx_reg_ack),
    .reg_rdata   (tx_reg_rdata),
    .reg_status  (tx_reg_status),
    .unit_req    (pub_reg_req),
    .unit_write  (pub_reg_write),
    .unit_addr   (pub_reg_addr),
    .unit_wdata  (pub_reg_wdata),
    .unit_ack    (pub_reg_ack),
    .unit_rdata  (pub_reg_rdata),
    .unit_status (pub_reg_status)
  );

  for (genvar p = 0; p < NUM_PUBLISH; p++) begin : publish

    // Register bus, two stages each way
    // The clk_tx register crossing sits with the host logic in the middle of
    // the die, and without the stages it drew port 0's register file and
    // header logic away from its framer at the left edge.
    logic        stage_req   [2];
    logic        stage_write [2];
    logic [7:0]  stage_addr  [2];
    logic [31:0] stage_wdata [2];
    logic        stage_ack   [2];
    logic [31:0] stage_rdata [2];
    reg_status_e stage_status [2];
    logic        port_ack;
    logic [31:0] port_rdata;
    reg_status_e port_status;

    always_ff @(posedge clk_tx) begin
      if (rst_tx) begin
        stage_req <= '{default: 1'b0};
        stage_ack <= '{default: 1'b0};
      end else begin
        stage_req <= '{pub_reg_req[p], stage_req[0]};
        stage_ack <= '{port_ack, stage_ack[0]};
      end
      stage_write  <= '{pub_reg_write, stage_write[0]};
      stage_addr   <= '{pub_reg_addr, stage_addr[0]};
      stage_wdata  <= '{pub_reg_wdata, stage_wdata[0]};
      stage_rdata  <= '{port_rdata, stage_rdata[0]};
      stage_status <= '{port_status, stage_status[0]};
    end

    assign pub_reg_ack[p]    = stage_ack[1];
    assign pub_reg_rdata[p]  = stage_rdata[1];
    assign pub_reg_status[p] = stage_status[1];

    publish_port #(.PORT(p)) port (
      .clk_eng      (clk_eng),
      .rst_eng      (rst_eng),
      .delta_valid  (pub_valid[p]),
      .delta_ready  (pub_ready[p]),
      .delta        (pub_delta[p]),
      .used         (pub_used[p]),
      .tx_in_reset  (tx_in_reset[p]),
      .clk_tx       (clk_tx),
      .rst_tx       (rst_tx),
      .clk_tx90     (clk_tx90),
      .rgmii_txc    (pub_txc[p]),
      .rgmii_txd    (pub_txd[4*p +: 4]),
      .rgmii_tx_ctl (pub_tx_ctl[p]),
      .reg_req      (stage_req[1]),
      .reg_write    (stage_write[1]),
      .reg_addr     (stage_addr[1]),
      .reg_wdata    (stage_wdata[1]),
      .reg_ack      (port_ack),
      .reg_rdata    (port_rdata),
      .reg_status   (port_status)
    );
  end

  // ==========================================================================
  // Engine registers
  // ==========================================================================

  logic        eng_reg_req;
  logic        eng_reg_write;
  logic [15:0] eng_reg_addr;
  logic [31:0] eng_reg_wdata;
  logic        eng_reg_ack;
  logic [31:0] eng_reg_rdata;
  reg_status_e eng_reg_status;

  reg_cdc #(.ADDR_W(16)) eng_crossing (
    .clk_host        (clk_host),
    .rst_host        (rst_host),
    .host_req        (target_req[TARGET_ENG]),
    .host_write      (target_write),
    .host_addr       (target_addr),
    .host_wdata      (target_wdata),
    .host_ack        (target_ack[TARGET_ENG]),
    .host_rdata      (target_rdata[TARGET_ENG]),
    .host_status     (target_status[TARGET_ENG]),
    .target_in_reset (reset_status[6]),
    .clk             (clk_eng),
    .rst             (rst_eng),
    .reg_req         (eng_reg_req),
    .reg_write       (eng_reg_write),
    .reg_addr        (eng_reg_addr),
    .reg_wdata       (eng_reg_wdata),
    .reg_ack         (eng_reg_ack),
    .reg_rdata       (eng_reg_rdata),
    .reg_status      (eng_reg_status)
  );

  eng_regs engine_registers (
    .clk_eng                (clk_eng),
    .rst_eng                (rst_eng),
    .reg_req                (eng_reg_req),
    .reg_write              (eng_reg_write),
    .reg_addr               (eng_reg_addr),
    .reg_wdata              (eng_reg_wdata),
    .reg_ack                (eng_reg_ack),
    .reg_rdata              (eng_reg_rdata),
    .reg_status             (eng_reg_status),
    .venue_state            (venue_state_shown),
    .venue_fault_event      (venue_fault_event),
    .snapshot_ignored_event (snapshot_ignored_event),
    .port_fault             (port_fault),
    .host_read_valid        (host_read_valid),
    .host_read_ready        (host_read_ready),
    .host_read_instrument   (host_read_instrument),
    .host_read_side         (host_read_side),
    .host_beat_valid        (host_beat_valid),
    .host_beat              (host_beat),
    .high_water             (high_water),
    .port_table             (port_table),
    .port_table_write       (port_table_write),
    .port_table_instrument  (port_table_instrument),
    .cost_req               (cost_req),
    .cost_write             (cost_write),
    .cost_venue             (cost_venue),
    .cost_instrument        (cost_instrument),
    .cost_side              (cost_side),
    .cost_wdata             (cost_wdata),
    .cost_ack               (cost_ack),
    .cost_rdata             (cost_rdata),
    .cost_status            (cost_status),
    .merge_seq_next         (merge_seq_next),
    .adjust_range           (adjust_range),
    .depth_drop_bid         (depth_drop_count[0]),
    .depth_drop_ask         (depth_drop_count[1]),
    .correct_stale_bid      (correct_stale_count[0]),
    .correct_stale_ask      (correct_stale_count[1]),
    .correct_unsure_bid     (correct_unsure_count[0]),
    .correct_unsure_ask     (correct_unsure_count[1]),
    .delta_negative         (delta_negative),
    .delta_marks            (delta_marks),
    .delta_refreshes        (delta_refreshes),
    .purge_sweeps           (purge_sweeps),
    .snapshot_ignored_count (snapshot_ignored_count),
    .merge_ops              (merge_ops)
  );

  // ==========================================================================
  // PHY management and LEDs
  // ==========================================================================

  // MDC and MDIO come from clk_host fabric flops that the host reset sets
  // idle asynchronously, so the pins are idle before the bridge clock runs
  assign phy_mdc = mdc;

`ifdef CDA_SYNTH
  BB mdio_buffer (.I(mdio_out), .T(mdio_release), .O(mdio_in), .B(phy_mdio));
`else
  assign phy_mdio = mdio_release ? 1'bz : mdio_out;
  assign mdio_in  = phy_mdio;
`endif

  // The PHYs follow the board reset, PLL lock and PHY_RESET only, so a
  // DOMAIN_RESET of clk_tx does not take the feed PHYs down with the
  // publish logic
  logic phy_reset;
  logic phy_reset_request_tx;

  cda_reset_sync phy_reset_sync (
    .clk     (clk_tx),
    .rst_in  (!reset_n || !pll_locked),
    .rst_out (phy_reset)
  );

  cda_sync_bit phy_reset_request_sync (
    .clk (clk_tx), .rst (phy_reset), .d (phy_reset_request), .q (phy_reset_request_tx)
  );

  always_ff @(posedge clk_tx or posedge phy_reset) begin
    if (phy_reset) phy_reset_n <= 1'b0;
    else           phy_reset_n <= !phy_reset_request_tx;
  end

  // LED 1 all enabled venues live, 2 a port fault, 3 every feed link up
  logic [3:1] led_state;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      led_state <= '0;
    end else begin
      logic all_live;
      all_live = venue_enable != 0;
      for (int v = 0; v < NUM_VENUES; v++)
        if (venue_enable[v] && venue_state[3*v +: 3] != VENUE_LIVE) all_live = 1'b0;
      led_state[1] <= all_live;
      led_state[2] <= |port_fault;
      led_state[3] <= &(link_up & clock_alive);
    end
  end

  assign led = {led_state, pll_locked};

endmodule
