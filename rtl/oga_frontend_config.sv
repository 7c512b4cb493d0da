// Configuration port of the front end: registers, staged and active sets, commit.
module oga_frontend_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [11:0] config_address,
  input  logic [31:0] config_wdata,
  output logic        config_done,
  output logic [31:0] config_rdata,
  output logic        config_error,
  output logic        request_valid,

  input  logic [1:0]  phase,
  input  logic        clear_busy,
  input  logic        queue_empty,
  input  logic [31:0] frame_count,
  input  logic [31:0] applied_frame,
  input  logic [15:0] malformed_count,
  input  logic [15:0] gated_count,

  output logic        clear_request,
  output logic        readout_enable,
  output logic [2:0]  hit_shift,
  output logic [7:0]  miss_decrement,
  output logic [7:0]  logodds_min,
  output logic [7:0]  logodds_max,

  output logic        direction_write,
  output logic [6:0]  direction_index,
  output logic [23:0] direction_data,
  output logic        weight_write,
  output logic [4:0]  weight_index,
  output logic [1:0]  weight_section,
  output logic [19:0] weight_data,

  output logic        velocity_start,
  output logic [15:0] staged_speed,
  output logic [15:0] staged_yaw_rate,
  output logic [15:0] staged_mount_x,
  output logic [15:0] staged_mount_y,
  input  logic        velocity_busy,
  input  logic        velocity_done,
  input  logic [15:0] pending_velocity_x,
  input  logic [15:0] pending_velocity_y,

  output logic        commit_pending,
  input  logic        apply,
  output logic [15:0] active_velocity_x,
  output logic [15:0] active_velocity_y,
  output logic [15:0] active_threshold,
  output logic [55:0] active_range_thresholds,
  output logic [23:0] active_snr_thresholds
);

  localparam logic [9:0] CONTROL           = 10'h040;
  localparam logic [9:0] STATUS            = 10'h041;
  localparam logic [9:0] ENGINE            = 10'h042;
  localparam logic [9:0] GRID              = 10'h043;
  localparam logic [9:0] DOPPLER_THRESHOLD = 10'h044;
  localparam logic [9:0] EGO_SPEED         = 10'h045;
  localparam logic [9:0] EGO_YAW_RATE      = 10'h046;
  localparam logic [9:0] MOUNT_X           = 10'h047;
  localparam logic [9:0] MOUNT_Y           = 10'h048;
  localparam logic [9:0] RANGE_THRESHOLD_A = 10'h049;
  localparam logic [9:0] RANGE_THRESHOLD_B = 10'h04A;
  localparam logic [9:0] SNR_THRESHOLD     = 10'h04B;
  localparam logic [9:0] FRAME_COUNT       = 10'h04C;
  localparam logic [9:0] APPLIED_FRAME     = 10'h04D;
  localparam logic [9:0] MALFORMED_COUNT   = 10'h04E;
  localparam logic [9:0] GATED_COUNT       = 10'h04F;
  localparam logic [9:0] ACTIVE_VELOCITY   = 10'h050;

  // REQUEST REGISTER
  logic        request_clock;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= config_valid;
    end
  end

  oga_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (config_valid),
    .test_enable (scan_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= config_write;
    request_word <= config_address[11:2];
    request_wdata <= config_wdata;
  end

  // DECODE
  logic write_access;
  logic small_staged;
  logic direction_region;
  logic weight_region;
  logic commit_request;
  logic locked;  // a commit is computed or waits to be applied
  logic refused;

  assign write_access = request_valid && request_write;
  assign small_staged = (request_word >= DOPPLER_THRESHOLD) && (request_word <= SNR_THRESHOLD);
  assign direction_region = (request_word[9:7] == 3'b010);
  assign weight_region = (request_word[9:6] == 4'b0110);
  assign commit_request = (request_word == CONTROL) && request_wdata[1];
  assign locked = commit_pending || velocity_busy;
  assign refused = write_access && locked && (small_staged || direction_region || weight_region || commit_request);

  assign velocity_start = write_access && commit_request && !locked;
  assign clear_request = write_access && (request_word == CONTROL) && request_wdata[0] && !refused;

  assign direction_write = write_access && direction_region && !locked;
  assign direction_index = request_word[6:0];
  assign direction_data = {request_wdata[27:16], request_wdata[11:0]};

  assign weight_write = write_access && weight_region && !locked;
  assign weight_index = request_word[5:1];
  assign weight_section = request_word[0] ? 2'b10 : 2'b01;
  assign weight_data = request_wdata[19:0];

  // ENGINE AND GRID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_enable <= 1'b0;
      hit_shift <= 3'd0;
      miss_decrement <= 8'd4;
      logodds_min <= 8'h80;
      logodds_max <= 8'h7F;
    end else if (write_access && (request_word == ENGINE)) begin
      readout_enable <= request_wdata[0];
    end else if (write_access && (request_word == GRID)) begin
      hit_shift <= request_wdata[2:0];
      miss_decrement <= request_wdata[15:8];
      logodds_min <= request_wdata[23:16];
      logodds_max <= request_wdata[31:24];
    end
  end

  // STAGED SET
  logic [15:0] staged_threshold;
  logic [31:0] staged_range_a;
  logic [23:0] staged_range_b;
  logic [23:0] staged_snr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_threshold <= 16'd0;
      staged_speed <= 16'd0;
      staged_yaw_rate <= 16'd0;
      staged_mount_x <= 16'd0;
      staged_mount_y <= 16'd0;
      staged_range_a <= 32'd0;
      staged_range_b <= 24'd0;
      staged_snr <= 24'd0;
    end else if (write_access && small_staged && !locked) begin
      case (request_word)
        DOPPLER_THRESHOLD: staged_threshold <= request_wdata[15:0];
        EGO_SPEED:         staged_speed <= request_wdata[15:0];
        EGO_YAW_RATE:      staged_yaw_rate <= request_wdata[15:0];
        MOUNT_X:           staged_mount_x <= request_wdata[15:0];
        MOUNT_Y:           staged_mount_y <= request_wdata[15:0];
        RANGE_THRESHOLD_A: staged_range_a <= request_wdata;
        RANGE_THRESHOLD_B: staged_range_b <= request_wdata[23:0];
        default:           staged_snr <= request_wdata[23:0];
      endcase
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (velocity_done) begin
      commit_pending <= 1'b1;
    end else if (apply) begin
      commit_pending <= 1'b0;
    end
  end

  // ACTIVE SET
  // The gate also opens in reset, so the thresholds take the staged reset values along with the velocity.
  logic active_clock;

  oga_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      active_velocity_x <= 16'd0;
      active_velocity_y <= 16'd0;
    end else begin
      active_velocity_x <= pending_velocity_x;
      active_velocity_y <= pending_velocity_y;
    end
  end

  always_ff @(posedge active_clock) begin
    active_threshold <= staged_threshold;
    active_range_thresholds <= {staged_range_b, staged_range_a};
    active_snr_thresholds <= staged_snr;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (request_word)
      STATUS:            read_value = {25'd0, queue_empty, phase, 1'b0, velocity_busy, clear_busy, commit_pending};
      ENGINE:            read_value = {31'd0, readout_enable};
      GRID:              read_value = {logodds_max, logodds_min, miss_decrement, 5'd0, hit_shift};
      DOPPLER_THRESHOLD: read_value = {16'd0, staged_threshold};
      EGO_SPEED:         read_value = {16'd0, staged_speed};
      EGO_YAW_RATE:      read_value = {16'd0, staged_yaw_rate};
      MOUNT_X:           read_value = {16'd0, staged_mount_x};
      MOUNT_Y:           read_value = {16'd0, staged_mount_y};
      RANGE_THRESHOLD_A: read_value = staged_range_a;
      RANGE_THRESHOLD_B: read_value = {8'd0, staged_range_b};
      SNR_THRESHOLD:     read_value = {8'd0, staged_snr};
      FRAME_COUNT:       read_value = frame_count;
      APPLIED_FRAME:     read_value = applied_frame;
      MALFORMED_COUNT:   read_value = {16'd0, malformed_count};
      GATED_COUNT:       read_value = {16'd0, gated_count};
      ACTIVE_VELOCITY:   read_value = {active_velocity_y, active_velocity_x};
      default:           read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // Every access is answered on the cycle after its request. A commit's velocity follows in STATUS.
  logic response_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_done <= 1'b0;
      config_error <= 1'b0;
    end else begin
      config_done <= request_valid;
      if (request_valid) begin
        config_error <= refused;
      end
    end
  end

  oga_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    config_rdata <= read_value;
  end

endmodule
