// Dolerite-OGA occupancy grid accumulator: partitions, PLL, clocking, APB and readout merge.
module oga_top (
  input  logic         detection_valid,
  output logic         detection_ready,
  input  logic [63:0]  detection_data,
  output logic         readout_valid,
  input  logic         readout_ready,
  output logic [255:0] readout_data,
  output logic         readout_last,
  output logic         clk_out_west,
  output logic         clk_out_east,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         ref_clk,
  input  logic         rst_n,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock and reset nets
  logic pll_clock;
  logic pll_reset;
  logic pll_enable;
  logic [5:0] pll_divider;
  logic pll_lock;
  logic clk_core_root;
  logic core_reset_request_n;
  logic core_rst_n;
  logic core_reset_pclk_n;
  logic apb_rst_n;
  logic apb_reset_core_n;
  logic power_on_rst_n;
  logic software_core_reset;

  // Register and crossing nets
  logic pll_control_write;
  logic pll_control_error;
  logic [31:0] pll_control_value;
  logic lock_synchronized;
  logic lock_lost;
  logic irq_status_write;
  logic irq_enable_write;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic frame_done_event;
  logic malformed_event;
  logic request_toggle;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic acknowledge_toggle;
  logic [31:0] response_rdata;
  logic response_error;

  // Front-end nets
  logic frontend_clock;
  logic frontend_enable;
  logic frontend_detection_valid;
  logic detection_seen;
  logic frontend_detection_ready;
  logic detection_stage;
  logic config_valid;
  logic config_write;
  logic [11:0] config_address;
  logic [31:0] config_wdata;
  logic config_done;
  logic [31:0] config_rdata;
  logic config_error;
  logic [3:0] command_valid;
  logic [1:0] command_op;
  logic [19:0] command_beam_index;
  logic [7:0] command_range;
  logic [19:0] command_range_weight;
  logic [27:0] command_argument;
  logic [2:0] constant_hit_shift;
  logic [7:0] constant_miss_decrement;
  logic [7:0] constant_logodds_min;
  logic [7:0] constant_logodds_max;
  logic frame_readout_start;
  logic frame_readout_done;
  logic frame_done;
  logic frame_malformed;
  logic frame_active;

  // Tile nets
  logic [3:0] tile_clock;
  logic [3:0] tile_enable;
  logic [3:0] tile_activity;
  logic [3:0] tile_command_valid;
  logic [1:0] tile_command_op;
  logic [19:0] tile_command_beam_index;
  logic [7:0] tile_command_range;
  logic [19:0] tile_command_range_weight;
  logic [27:0] tile_command_argument;
  logic [2:0] tile_constant_hit_shift;
  logic [7:0] tile_constant_miss_decrement;
  logic [7:0] tile_constant_logodds_min;
  logic [7:0] tile_constant_logodds_max;
  logic [3:0] read_valid;
  logic [6:0] read_row;
  logic [3:0] chain_out_valid;
  logic [255:0] chain_out_data [4];

  // Merge nets
  logic merge_clock;
  logic merge_enable;
  logic merge_in_reset;
  logic merge_busy;
  logic merge_valid;
  logic merge_last;
  logic readout_stage;

  // PLL AND CORE CLOCK
  oga_pll u_pll (
    .ref_clk     (ref_clk),
    .clk_out     (pll_clock),
    .pll_reset   (pll_reset),
    .pll_enable  (pll_enable),
    .pll_divider (pll_divider),
    .pll_lock    (pll_lock)
  );

  oga_clock_mux u_core_clock_mux (
    .clk0    (pll_clock),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  // The detection source and the readout sink run their links on the ungated core clock.
  assign clk_out_west = clk_core_root;
  assign clk_out_east = clk_core_root;

  // RESETS
  oga_reset_control u_reset_control (
    .clk_core             (clk_core_root),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .test_mode            (test_mode),
    .pll_lock             (pll_lock),
    .software_core_reset  (software_core_reset),
    .core_reset_request_n (core_reset_request_n),
    .core_rst_n           (core_rst_n),
    .core_reset_pclk_n    (core_reset_pclk_n),
    .apb_rst_n            (apb_rst_n),
    .apb_reset_core_n     (apb_reset_core_n),
    .power_on_rst_n       (power_on_rst_n)
  );

  // APB SLAVE AND PCLK REGISTERS
  oga_apb_slave u_apb_slave (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .core_reset_pclk_n   (core_reset_pclk_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .pll_control_write   (pll_control_write),
    .pll_control_error   (pll_control_error),
    .pll_control_value   (pll_control_value),
    .pll_locked          (lock_synchronized),
    .software_core_reset (software_core_reset),
    .irq_status_write    (irq_status_write),
    .irq_enable_write    (irq_enable_write),
    .irq_status          (irq_status),
    .irq_enable          (irq_enable),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_rdata      (response_rdata),
    .response_error      (response_error)
  );

  oga_pll_control u_pll_control (
    .pclk              (pclk),
    .ref_clk           (ref_clk),
    .power_on_rst_n    (power_on_rst_n),
    .test_mode         (test_mode),
    .write_enable      (pll_control_write),
    .write_data        (apb_pwdata),
    .write_error       (pll_control_error),
    .control_value     (pll_control_value),
    .pll_lock          (pll_lock),
    .pll_reset         (pll_reset),
    .pll_enable        (pll_enable),
    .pll_divider       (pll_divider),
    .lock_synchronized (lock_synchronized),
    .lock_lost         (lock_lost)
  );

  oga_interrupt u_interrupt (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .event_set    ({malformed_event, lock_lost, frame_done_event}),
    .status_write (irq_status_write),
    .enable_write (irq_enable_write),
    .write_data   (apb_pwdata[2:0]),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq          (irq)
  );

  // EVENTS INTO PCLK
  oga_event_sync u_frame_done_sync (
    .clk_core          (clk_core_root),
    .core_rst_n        (core_rst_n),
    .event_pulse       (frame_done),
    .pclk              (pclk),
    .core_reset_pclk_n (core_reset_pclk_n),
    .event_detected    (frame_done_event)
  );

  oga_event_sync u_malformed_sync (
    .clk_core          (clk_core_root),
    .core_rst_n        (core_rst_n),
    .event_pulse       (frame_malformed),
    .pclk              (pclk),
    .core_reset_pclk_n (core_reset_pclk_n),
    .event_detected    (malformed_event)
  );

  // CORE REGISTER CROSSING
  oga_apb_core_port u_apb_core_port (
    .clk                (clk_core_root),
    .core_rst_n         (core_rst_n),
    .apb_reset_core_n   (apb_reset_core_n),
    .test_enable        (scan_enable),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .config_valid       (config_valid),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_wdata       (config_wdata),
    .config_done        (config_done),
    .config_rdata       (config_rdata),
    .config_error       (config_error)
  );

  // DETECTION PORT
  // This stage sits at the west pins and drops at once on a core reset request, even with the PLL
  // stopped. It also qualifies valid, so the queue never takes a word that the source sees refused.
  oga_sync #(.STAGES(2), .CLEAR_VALUE(1'b0)) u_detection_stage (
    .clk      (clk_core_root),
    .clear_n  (core_reset_request_n),
    .data_in  (core_rst_n),
    .data_out (detection_stage)
  );

  // The front end's root gate opens on a registered copy of valid, so that no port reaches a gate enable: the
  // gate is clocked far ahead of the port registers. Both sides of the handshake are qualified by that copy, so
  // a beat moves only in a cycle whose closing edge the gate passes. The source waits one cycle at the start of
  // each burst.
  always_ff @(posedge clk_core_root) begin
    detection_seen <= detection_valid & detection_stage;
  end

  assign frontend_detection_valid = detection_valid & detection_stage & detection_seen;
  assign detection_ready          = frontend_detection_ready & detection_stage & detection_seen;

  // FRONT END
  assign frontend_enable = frame_active | detection_seen | config_valid | ~core_rst_n;

  oga_clock_gate u_frontend_gate (
    .clk         (clk_core_root),
    .enable      (frontend_enable),
    .test_enable (test_mode),
    .gated_clk   (frontend_clock)
  );

  oga_frontend u_frontend (
    .clk                     (frontend_clock),
    .rst_n                   (core_rst_n),
    .detection_valid         (frontend_detection_valid),
    .detection_ready         (frontend_detection_ready),
    .detection_data          (detection_data),
    .config_valid            (config_valid),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_wdata            (config_wdata),
    .config_done             (config_done),
    .config_rdata            (config_rdata),
    .config_error            (config_error),
    .command_valid           (command_valid),
    .command_op              (command_op),
    .command_beam_index      (command_beam_index),
    .command_range           (command_range),
    .command_range_weight    (command_range_weight),
    .command_argument        (command_argument),
    .constant_hit_shift      (constant_hit_shift),
    .constant_miss_decrement (constant_miss_decrement),
    .constant_logodds_min    (constant_logodds_min),
    .constant_logodds_max    (constant_logodds_max),
    .frame_readout_start     (frame_readout_start),
    .frame_readout_done      (frame_readout_done),
    .frame_done              (frame_done),
    .frame_malformed         (frame_malformed),
    .frame_active            (frame_active),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in[14:8]),
    .scan_out                (scan_out[14:8])
  );

  // DISTRIBUTION
  oga_distribution u_distribution (
    .clk                          (clk_core_root),
    .rst_n                        (core_rst_n),
    .test_enable                  (scan_enable),
    .command_valid                (command_valid),
    .command_op                   (command_op),
    .command_beam_index           (command_beam_index),
    .command_range                (command_range),
    .command_range_weight         (command_range_weight),
    .command_argument             (command_argument),
    .constant_hit_shift           (constant_hit_shift),
    .constant_miss_decrement      (constant_miss_decrement),
    .constant_logodds_min         (constant_logodds_min),
    .constant_logodds_max         (constant_logodds_max),
    .tile_command_valid           (tile_command_valid),
    .tile_command_op              (tile_command_op),
    .tile_command_beam_index      (tile_command_beam_index),
    .tile_command_range           (tile_command_range),
    .tile_command_range_weight    (tile_command_range_weight),
    .tile_command_argument        (tile_command_argument),
    .tile_constant_hit_shift      (tile_constant_hit_shift),
    .tile_constant_miss_decrement (tile_constant_miss_decrement),
    .tile_constant_logodds_min    (tile_constant_logodds_min),
    .tile_constant_logodds_max    (tile_constant_logodds_max)
  );

  // TILE CLOCK GATES
  // An east tile also needs its clock while its west neighbor reads, to pass those beats on.
  assign tile_activity[0] = tile_command_valid[0] | read_valid[0];
  assign tile_activity[1] = tile_command_valid[1] | read_valid[1] | read_valid[0];
  assign tile_activity[2] = tile_command_valid[2] | read_valid[2];
  assign tile_activity[3] = tile_command_valid[3] | read_valid[3] | read_valid[2];

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_gate
    oga_activity_timer #(.HOLD_CYCLES(8)) u_activity_timer (
      .clk      (clk_core_root),
      .rst_n    (core_rst_n),
      .activity (tile_activity[tile]),
      .enable   (tile_enable[tile])
    );

    oga_clock_gate u_tile_gate (
      .clk         (clk_core_root),
      .enable      (tile_enable[tile]),
      .test_enable (test_mode),
      .gated_clk   (tile_clock[tile])
    );
  end

  // TILES
  // u_tile0 and u_tile1 form the north chain, u_tile2 and u_tile3 the south chain.
  oga_tile u_tile0 (
    .clk                     (tile_clock[0]),
    .rst_n                   (core_rst_n),
    .command_valid           (tile_command_valid[0]),
    .command_op              (tile_command_op),
    .command_beam_index      (tile_command_beam_index[4:0]),
    .command_range           (tile_command_range),
    .command_range_weight    (tile_command_range_weight),
    .command_argument        (tile_command_argument[6:0]),
    .constant_hit_shift      (tile_constant_hit_shift),
    .constant_miss_decrement (tile_constant_miss_decrement),
    .constant_logodds_min    (tile_constant_logodds_min),
    .constant_logodds_max    (tile_constant_logodds_max),
    .read_valid              (read_valid[0]),
    .read_row                (read_row),
    .chain_in_valid          (1'b0),
    .chain_in_data           (256'd0),
    .chain_out_valid         (chain_out_valid[0]),
    .chain_out_data          (chain_out_data[0]),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in[1:0]),
    .scan_out                (scan_out[1:0])
  );

  oga_tile u_tile1 (
    .clk                     (tile_clock[1]),
    .rst_n                   (core_rst_n),
    .command_valid           (tile_command_valid[1]),
    .command_op              (tile_command_op),
    .command_beam_index      (tile_command_beam_index[9:5]),
    .command_range           (tile_command_range),
    .command_range_weight    (tile_command_range_weight),
    .command_argument        (tile_command_argument[13:7]),
    .constant_hit_shift      (tile_constant_hit_shift),
    .constant_miss_decrement (tile_constant_miss_decrement),
    .constant_logodds_min    (tile_constant_logodds_min),
    .constant_logodds_max    (tile_constant_logodds_max),
    .read_valid              (read_valid[1]),
    .read_row                (read_row),
    .chain_in_valid          (chain_out_valid[0]),
    .chain_in_data           (chain_out_data[0]),
    .chain_out_valid         (chain_out_valid[1]),
    .chain_out_data          (chain_out_data[1]),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in[3:2]),
    .scan_out                (scan_out[3:2])
  );

  oga_tile u_tile2 (
    .clk                     (tile_clock[2]),
    .rst_n                   (core_rst_n),
    .command_valid           (tile_command_valid[2]),
    .command_op              (tile_command_op),
    .command_beam_index      (tile_command_beam_index[14:10]),
    .command_range           (tile_command_range),
    .command_range_weight    (tile_command_range_weight),
    .command_argument        (tile_command_argument[20:14]),
    .constant_hit_shift      (tile_constant_hit_shift),
    .constant_miss_decrement (tile_constant_miss_decrement),
    .constant_logodds_min    (tile_constant_logodds_min),
    .constant_logodds_max    (tile_constant_logodds_max),
    .read_valid              (read_valid[2]),
    .read_row                (read_row),
    .chain_in_valid          (1'b0),
    .chain_in_data           (256'd0),
    .chain_out_valid         (chain_out_valid[2]),
    .chain_out_data          (chain_out_data[2]),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in[5:4]),
    .scan_out                (scan_out[5:4])
  );

  oga_tile u_tile3 (
    .clk                     (tile_clock[3]),
    .rst_n                   (core_rst_n),
    .command_valid           (tile_command_valid[3]),
    .command_op              (tile_command_op),
    .command_beam_index      (tile_command_beam_index[19:15]),
    .command_range           (tile_command_range),
    .command_range_weight    (tile_command_range_weight),
    .command_argument        (tile_command_argument[27:21]),
    .constant_hit_shift      (tile_constant_hit_shift),
    .constant_miss_decrement (tile_constant_miss_decrement),
    .constant_logodds_min    (tile_constant_logodds_min),
    .constant_logodds_max    (tile_constant_logodds_max),
    .read_valid              (read_valid[3]),
    .read_row                (read_row),
    .chain_in_valid          (chain_out_valid[2]),
    .chain_in_data           (chain_out_data[2]),
    .chain_out_valid         (chain_out_valid[3]),
    .chain_out_data          (chain_out_data[3]),
    .scan_enable             (scan_enable),
    .scan_in                 (scan_in[7:6]),
    .scan_out                (scan_out[7:6])
  );

  // READOUT MERGE
  // The reset term is registered beside the gate, as in the tile gates' timers.
  // It also takes the readout start, which opens the gate anyway, so that synthesis does not merge it with the
  // tile gates' registers.
  always_ff @(posedge clk_core_root) begin
    merge_in_reset <= ~core_rst_n | frame_readout_start;
  end

  assign merge_enable = frame_readout_start | merge_busy | merge_in_reset;

  oga_clock_gate u_merge_gate (
    .clk         (clk_core_root),
    .enable      (merge_enable),
    .test_enable (test_mode),
    .gated_clk   (merge_clock)
  );

  oga_readout_merge #(.FIFO_DEPTH(9)) u_readout_merge (
    .clk               (merge_clock),
    .rst_n             (core_rst_n),
    .test_enable       (scan_enable),
    .readout_start     (frame_readout_start),
    .readout_done      (frame_readout_done),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .chain_north_valid (chain_out_valid[1]),
    .chain_north_data  (chain_out_data[1]),
    .chain_south_valid (chain_out_valid[3]),
    .chain_south_data  (chain_out_data[3]),
    .readout_ready     (readout_ready & readout_stage),
    .readout_valid     (merge_valid),
    .readout_data      (readout_data),
    .readout_last      (merge_last),
    .busy              (merge_busy)
  );

  // READOUT PORT
  // Same rule as the detection port, with a stage of its own at the east pins. It follows the
  // detection stage rather than core_rst_n, because synthesis merges two identical stages into one.
  oga_sync #(.STAGES(2), .CLEAR_VALUE(1'b0)) u_readout_stage (
    .clk      (clk_core_root),
    .clear_n  (core_reset_request_n),
    .data_in  (detection_stage),
    .data_out (readout_stage)
  );

  assign readout_valid = merge_valid & readout_stage;
  assign readout_last  = merge_last & readout_stage;

  // SCAN
  // The flow stitches the top's clk_core flops onto the heads of chains 0 to 14, and its pclk flops into chain 15.
  assign scan_out[15] = 1'b0;

endmodule
