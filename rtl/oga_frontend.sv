// Front-end partition: input queue, Doppler gate, sensor model, nearest hit and frame control.
module oga_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        detection_valid,
  output logic        detection_ready,
  input  logic [63:0] detection_data,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [11:0] config_address,
  input  logic [31:0] config_wdata,
  output logic        config_done,
  output logic [31:0] config_rdata,
  output logic        config_error,

  output logic [3:0]  command_valid,
  output logic [1:0]  command_op,
  output logic [19:0] command_beam_index,
  output logic [7:0]  command_range,
  output logic [19:0] command_range_weight,
  output logic [27:0] command_argument,

  output logic [2:0]  constant_hit_shift,
  output logic [7:0]  constant_miss_decrement,
  output logic [7:0]  constant_logodds_min,
  output logic [7:0]  constant_logodds_max,

  output logic        frame_readout_start,
  input  logic        frame_readout_done,
  output logic        frame_done,
  output logic        frame_malformed,
  output logic        frame_active,

  input  logic        scan_enable,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  // Edges from the pop of a word to the load of its slot 0 into the command register
  localparam int POP_TO_COMMAND = 4;

  // INPUT QUEUE
  logic        awake;
  logic        update_phase;
  logic        pop;
  logic        queue_empty;
  logic [7:0]  head_range;
  logic [6:0]  head_beam;
  logic [15:0] head_velocity;
  logic [7:0]  head_snr;
  logic        head_no_detection;
  logic        head_frame_end;

  oga_frontend_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .detection_valid   (detection_valid),
    .detection_ready   (detection_ready),
    .detection_data    (detection_data),
    .update_phase      (update_phase),
    .pop               (pop),
    .empty             (queue_empty),
    .head_range        (head_range),
    .head_beam         (head_beam),
    .head_velocity     (head_velocity),
    .head_snr          (head_snr),
    .head_no_detection (head_no_detection),
    .head_frame_end    (head_frame_end),
    .awake             (awake)
  );

  // CONFIGURATION
  logic        request_valid;
  logic [1:0]  phase;
  logic        clear_busy;
  logic [31:0] frame_count;
  logic [31:0] applied_frame;
  logic [15:0] malformed_count;
  logic [15:0] gated_count;
  logic        clear_request;
  logic        readout_enable;
  logic        direction_write;
  logic [6:0]  direction_write_index;
  logic [23:0] direction_write_data;
  logic        weight_write;
  logic [4:0]  weight_write_index;
  logic [1:0]  weight_write_section;
  logic [19:0] weight_write_data;
  logic        velocity_start;
  logic [15:0] staged_speed;
  logic [15:0] staged_yaw_rate;
  logic [15:0] staged_mount_x;
  logic [15:0] staged_mount_y;
  logic        velocity_busy;
  logic        velocity_done;
  logic [15:0] pending_velocity_x;
  logic [15:0] pending_velocity_y;
  logic        commit_pending;
  logic        apply;
  logic [15:0] active_velocity_x;
  logic [15:0] active_velocity_y;
  logic [15:0] active_threshold;
  logic [55:0] active_range_thresholds;
  logic [23:0] active_snr_thresholds;

  oga_frontend_config u_config (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_enable             (scan_enable),
    .config_valid            (config_valid),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_wdata            (config_wdata),
    .config_done             (config_done),
    .config_rdata            (config_rdata),
    .config_error            (config_error),
    .request_valid           (request_valid),
    .phase                   (phase),
    .clear_busy              (clear_busy),
    .queue_empty             (queue_empty),
    .frame_count             (frame_count),
    .applied_frame           (applied_frame),
    .malformed_count         (malformed_count),
    .gated_count             (gated_count),
    .clear_request           (clear_request),
    .readout_enable          (readout_enable),
    .hit_shift               (constant_hit_shift),
    .miss_decrement          (constant_miss_decrement),
    .logodds_min             (constant_logodds_min),
    .logodds_max             (constant_logodds_max),
    .direction_write         (direction_write),
    .direction_index         (direction_write_index),
    .direction_data          (direction_write_data),
    .weight_write            (weight_write),
    .weight_index            (weight_write_index),
    .weight_section          (weight_write_section),
    .weight_data             (weight_write_data),
    .velocity_start          (velocity_start),
    .staged_speed            (staged_speed),
    .staged_yaw_rate         (staged_yaw_rate),
    .staged_mount_x          (staged_mount_x),
    .staged_mount_y          (staged_mount_y),
    .velocity_busy           (velocity_busy),
    .velocity_done           (velocity_done),
    .pending_velocity_x      (pending_velocity_x),
    .pending_velocity_y      (pending_velocity_y),
    .commit_pending          (commit_pending),
    .apply                   (apply),
    .active_velocity_x       (active_velocity_x),
    .active_velocity_y       (active_velocity_y),
    .active_threshold        (active_threshold),
    .active_range_thresholds (active_range_thresholds),
    .active_snr_thresholds   (active_snr_thresholds)
  );

  oga_frontend_velocity u_velocity (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (velocity_start),
    .speed       (staged_speed),
    .yaw_rate    (staged_yaw_rate),
    .mount_x     (staged_mount_x),
    .mount_y     (staged_mount_y),
    .busy        (velocity_busy),
    .done        (velocity_done),
    .velocity_x  (pending_velocity_x),
    .velocity_y  (pending_velocity_y)
  );

  // TABLES
  logic [6:0]  direction_read_index;
  logic [23:0] direction_entry;
  logic [4:0]  weight_read_index;
  logic [39:0] weight_entry;

  oga_frontend_table #(
    .ENTRIES  (128),
    .WIDTH    (24),
    .SECTIONS (1)
  ) u_direction (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .write_valid   (direction_write),
    .write_index   (direction_write_index),
    .write_section (1'b1),
    .write_data    (direction_write_data),
    .apply         (apply),
    .read_index    (direction_read_index),
    .read_data     (direction_entry)
  );

  oga_frontend_table #(
    .ENTRIES  (32),
    .WIDTH    (40),
    .SECTIONS (2)
  ) u_weight (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .write_valid   (weight_write),
    .write_index   (weight_write_index),
    .write_section (weight_write_section),
    .write_data    (weight_write_data),
    .apply         (apply),
    .read_index    (weight_read_index),
    .read_data     (weight_entry)
  );

  // GATE PIPELINE
  logic [4:1]  stage_valid;
  logic        malformed;
  logic [7:0]  word_range;
  logic [6:0]  word_beam;
  logic [39:0] word_weights;
  logic        word_detection;
  logic        word_frame_end;
  logic        word_pass;

  oga_frontend_gate u_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .pop               (pop),
    .head_range        (head_range),
    .head_beam         (head_beam),
    .head_velocity     (head_velocity),
    .head_snr          (head_snr),
    .head_no_detection (head_no_detection),
    .head_frame_end    (head_frame_end),
    .direction_index   (direction_read_index),
    .direction_entry   (direction_entry),
    .weight_index      (weight_read_index),
    .weight_entry      (weight_entry),
    .velocity_x        (active_velocity_x),
    .velocity_y        (active_velocity_y),
    .threshold         (active_threshold),
    .range_thresholds  (active_range_thresholds),
    .snr_thresholds    (active_snr_thresholds),
    .stage_valid       (stage_valid),
    .malformed         (malformed),
    .word_range        (word_range),
    .word_beam         (word_beam),
    .word_weights      (word_weights),
    .word_detection    (word_detection),
    .word_frame_end    (word_frame_end),
    .word_pass         (word_pass)
  );

  // ISSUE
  logic        sweep_active;
  logic        clear_active;
  logic        clear_start;
  logic [6:0]  row;
  logic [27:0] boundary;
  logic        slot_one;
  logic        frame_end_issued;
  logic        hit_valid;
  logic [6:0]  hit_beam;
  logic        hit_write_valid;
  logic        frame_closed;

  oga_frontend_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .word_valid           (stage_valid[4]),
    .word_range           (word_range),
    .word_beam            (word_beam),
    .word_weights         (word_weights),
    .word_detection       (word_detection),
    .word_frame_end       (word_frame_end),
    .word_pass            (word_pass),
    .sweep_active         (sweep_active),
    .clear_active         (clear_active),
    .row                  (row),
    .boundary             (boundary),
    .slot_one             (slot_one),
    .frame_end_issued     (frame_end_issued),
    .hit_valid            (hit_valid),
    .hit_beam             (hit_beam),
    .gated_count          (gated_count),
    .command_valid        (command_valid),
    .command_op           (command_op),
    .command_beam_index   (command_beam_index),
    .command_range        (command_range),
    .command_range_weight (command_range_weight),
    .command_argument     (command_argument)
  );

  // NEAREST HIT
  // The command register still holds the hit's range bin while the entry is read.
  oga_frontend_nearest u_nearest (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .hit_valid    (hit_valid),
    .hit_beam     (hit_beam),
    .hit_range    (command_range),
    .sweep_active (sweep_active),
    .row          (row),
    .clear_hits   (clear_start),
    .boundary     (boundary),
    .write_valid  (hit_write_valid)
  );

  // FRAME CONTROL
  logic pipeline_busy;

  assign pipeline_busy = (|stage_valid) || slot_one || hit_valid || hit_write_valid;

  oga_frontend_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .queue_empty         (queue_empty),
    .head_frame_end      (head_frame_end),
    .pipeline_busy       (pipeline_busy),
    .popped              (stage_valid[1]),
    .frame_end_issued    (frame_end_issued),
    .malformed           (malformed),
    .commit_pending      (commit_pending),
    .clear_request       (clear_request),
    .readout_enable      (readout_enable),
    .frame_readout_done  (frame_readout_done),
    .pop                 (pop),
    .apply               (apply),
    .phase               (phase),
    .update_phase        (update_phase),
    .sweep_active        (sweep_active),
    .clear_active        (clear_active),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .frame_closed        (frame_closed),
    .row                 (row),
    .frame_readout_start (frame_readout_start),
    .frame_done          (frame_done),
    .frame_malformed     (frame_malformed),
    .frame_count         (frame_count),
    .applied_frame       (applied_frame),
    .malformed_count     (malformed_count)
  );

  // CLOCK REQUEST
  // Every register that changes without a new input keeps the root gate open until it settles.
  assign frame_active = !awake
                        || !queue_empty
                        || pipeline_busy
                        || !update_phase
                        || frame_closed
                        || clear_busy
                        || request_valid
                        || velocity_busy
                        || config_done
                        || (|command_valid)
                        || frame_done
                        || frame_malformed;

  assign scan_out = 7'd0;

  // LATENCY CHECKS
  // Both look back POP_TO_COMMAND edges, so each compares only where the reset was high at every edge of that
  // window. A minimum reset in test mode lasts two edges and clears a word that the window still holds.
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, POP_TO_COMMAND))
    || ($past(pop, POP_TO_COMMAND) == stage_valid[4]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, POP_TO_COMMAND))
    || !(stage_valid[4] && word_pass)
    || ((word_range == $past(head_range, POP_TO_COMMAND)) && (word_beam == $past(head_beam, POP_TO_COMMAND))));

endmodule
