package oga_model_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_PLL_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_PLL_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CORE_RESET        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE        = 12'h014;
  localparam logic [11:0] ADDR_CORE_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_CONTROL           = 12'h100;
  localparam logic [11:0] ADDR_STATUS            = 12'h104;
  localparam logic [11:0] ADDR_ENGINE            = 12'h108;
  localparam logic [11:0] ADDR_GRID              = 12'h10C;
  localparam logic [11:0] ADDR_DOPPLER_THRESHOLD = 12'h110;
  localparam logic [11:0] ADDR_EGO_SPEED         = 12'h114;
  localparam logic [11:0] ADDR_EGO_YAW_RATE      = 12'h118;
  localparam logic [11:0] ADDR_MOUNT_X           = 12'h11C;
  localparam logic [11:0] ADDR_MOUNT_Y           = 12'h120;
  localparam logic [11:0] ADDR_RANGE_THRESHOLD_A = 12'h124;
  localparam logic [11:0] ADDR_RANGE_THRESHOLD_B = 12'h128;
  localparam logic [11:0] ADDR_SNR_THRESHOLD     = 12'h12C;
  localparam logic [11:0] ADDR_FRAME_COUNT       = 12'h130;
  localparam logic [11:0] ADDR_APPLIED_FRAME     = 12'h134;
  localparam logic [11:0] ADDR_MALFORMED_COUNT   = 12'h138;
  localparam logic [11:0] ADDR_GATED_COUNT       = 12'h13C;
  localparam logic [11:0] ADDR_ACTIVE_VELOCITY   = 12'h140;
  localparam logic [11:0] ADDR_DIRECTION         = 12'h400;
  localparam logic [11:0] ADDR_WEIGHT            = 12'h600;

  localparam logic [31:0] ID_VALUE  = 32'h0DA7_0001;
  localparam int          BEAMS     = 128;
  localparam int          BINS      = 256;
  localparam int          NO_HIT    = 256;
  localparam int          BEATS     = 1024;
  localparam int          VELOCITY_CYCLES = 36;

  // ARITHMETIC
  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Upper bound first, so that min > max gives max above max and min below min.
  function automatic int clamp_cell(int sum, int low, int high);
    if (sum > high) begin
      return high;
    end
    if (sum < low) begin
      return low;
    end
    return sum;
  endfunction

  function automatic int update_cell(int value, int increment, int low, int high);
    return clamp_cell(value + increment, low, high);
  endfunction

  function automatic int sweep_cell(int value, int decrement, int low, int high);
    return clamp_cell(value - decrement, low, high);
  endfunction

  function automatic int kernel_increment(int range_weight, int angle_weight, int hit_shift);
    return (range_weight * angle_weight) >> hit_shift;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic void sensor_velocity(int speed, int yaw, int mount_x, int mount_y, output int vx, output int vy);
    longint product_y;
    longint product_x;
    product_y = longint'(yaw) * longint'(mount_y);
    product_x = longint'(yaw) * longint'(mount_x);
    vx = sat16(longint'(speed) - (product_y >>> 12));
    vy = sat16(product_x >>> 12);
  endfunction

  function automatic bit doppler_pass(int vx, int vy, int cosine, int sine, int velocity, int threshold);
    longint projection;
    longint predicted;
    longint difference;
    projection = longint'(vx) * longint'(cosine) + longint'(vy) * longint'(sine);
    predicted = -(projection >>> 11);
    difference = longint'(velocity) - predicted;
    if (difference < 0) begin
      difference = -difference;
    end
    return difference <= longint'(threshold);
  endfunction

  // Velocity that the gate predicts for a static reflector, for building passing words
  function automatic int predicted_velocity(int vx, int vy, int cosine, int sine);
    longint projection;
    projection = longint'(vx) * longint'(cosine) + longint'(vy) * longint'(sine);
    return int'(-(projection >>> 11));
  endfunction

  // DETECTION WORD
  function automatic logic [63:0] detection_word(int range_bin, int beam, int velocity, int snr,
                                                 bit no_detection, bit frame_end);
    logic [63:0] word;
    word = '0;
    word[7:0] = range_bin[7:0];
    word[14:8] = beam[6:0];
    word[31:16] = velocity[15:0];
    word[39:32] = snr[7:0];
    word[62] = no_detection;
    word[63] = frame_end;
    return word;
  endfunction

  // SENSOR SET
  class oga_sensor_set;
    int threshold;
    int speed;
    int yaw_rate;
    int mount_x;
    int mount_y;
    int range_threshold [7];
    int snr_threshold [3];
    int vx;
    int vy;
    int cosine [BEAMS];
    int sine [BEAMS];
    bit direction_known [BEAMS];
    int range_weight [32][5];
    int angle_weight [32][5];
    bit range_known [32];
    bit angle_known [32];

    function new();
      reset_ego();
      for (int b = 0; b < BEAMS; b++) begin
        cosine[b] = 0;
        sine[b] = 0;
        direction_known[b] = 0;
      end
      for (int e = 0; e < 32; e++) begin
        range_known[e] = 0;
        angle_known[e] = 0;
        for (int i = 0; i < 5; i++) begin
          range_weight[e][i] = 0;
          angle_weight[e][i] = 0;
        end
      end
    endfunction

    // Tables have no reset, so a core reset clears only the ego words
    function void reset_ego();
      threshold = 0;
      speed = 0;
      yaw_rate = 0;
      mount_x = 0;
      mount_y = 0;
      vx = 0;
      vy = 0;
      for (int i = 0; i < 7; i++) begin
        range_threshold[i] = 0;
      end
      for (int j = 0; j < 3; j++) begin
        snr_threshold[j] = 0;
      end
    endfunction

    function void copy_from(oga_sensor_set other);
      threshold = other.threshold;
      speed = other.speed;
      yaw_rate = other.yaw_rate;
      mount_x = other.mount_x;
      mount_y = other.mount_y;
      vx = other.vx;
      vy = other.vy;
      range_threshold = other.range_threshold;
      snr_threshold = other.snr_threshold;
      cosine = other.cosine;
      sine = other.sine;
      direction_known = other.direction_known;
      range_weight = other.range_weight;
      angle_weight = other.angle_weight;
      range_known = other.range_known;
      angle_known = other.angle_known;
    endfunction

    function int range_class(int range_bin);
      int count;
      count = 0;
      for (int i = 0; i < 7; i++) begin
        if (range_bin >= range_threshold[i]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int snr_class(int snr);
      int count;
      count = 0;
      for (int j = 0; j < 3; j++) begin
        if (snr >= snr_threshold[j]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int weight_entry(int range_bin, int snr);
      return range_class(range_bin) * 4 + snr_class(snr);
    endfunction
  endclass

  // BLOCK MODEL
  class oga_model;
    byte grid [BEAMS][BINS];
    bit grid_known;
    int nearest [BEAMS];

    oga_sensor_set staged;
    oga_sensor_set active;
    bit commit_pending;
    int pending_vx;
    int pending_vy;

    // Velocity computation after a commit's write
    bit computing;                 // commit pending may still be unset
    real velocity_end_early_ns;    // window of the edge that sets commit pending
    real velocity_end_late_ns;

    // Timing that the bench supplies
    real core_period_ns;
    real access_early_ns;          // window of the core edge that takes the next configuration access
    real access_late_ns;
    bit clear_may_run;             // a clear may still hold words in the queue

    int hit_shift;
    int miss_decrement;
    int logodds_min;
    int logodds_max;
    bit readout_enable;

    int frame_count;
    int applied_frame;
    int malformed_count;
    int gated_count;
    int passed_count;
    bit first_word;

    // Words after a frame end wait here until the bench reports the frame complete
    bit closing;
    bit clear_deferred;
    logic [63:0] held [$];
    real held_gate_early_ns [$];   // when each held word can enter the gate
    real held_gate_late_ns [$];

    logic [255:0] expected_beats [$];
    int frame_events;
    int malformed_events;
    string error_text;

    // Row accesses of each tile's macros since the bench last set them to zero
    int macro_reads [4][8];
    int macro_writes [4][8];

    function new();
      staged = new();
      active = new();
      core_period_ns = 10.0 / 11.0;
      access_early_ns = 0.0;
      access_late_ns = 0.0;
      passed_count = 0;
      frame_events = 0;
      malformed_events = 0;
      error_text = "";
      clear_accesses();
      core_reset();
    endfunction

    // MACRO ACCESSES
    function void clear_accesses();
      for (int t = 0; t < 4; t++) begin
        for (int m = 0; m < 8; m++) begin
          macro_reads[t][m] = 0;
          macro_writes[t][m] = 0;
        end
      end
    endfunction

    // Sweep, clear and readout rows take all eight macros of a tile
    function void access_whole_rows(int rows, bit read, bit write);
      for (int t = 0; t < 4; t++) begin
        for (int m = 0; m < 8; m++) begin
          macro_reads[t][m] += read ? rows : 0;
          macro_writes[t][m] += write ? rows : 0;
        end
      end
    endfunction

    // An update row reads and writes only the macros that hold one of its kernel bins
    function void access_kernel_row(int beam, int range_bin);
      bit [7:0] touched;
      touched = '0;
      for (int i = -2; i <= 2; i++) begin
        if (range_bin + i >= 0 && range_bin + i < BINS) begin
          touched[((range_bin + i) / 8) % 8] = 1'b1;
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (touched[m]) begin
          macro_reads[beam % 4][m]++;
          macro_writes[beam % 4][m]++;
        end
      end
    endfunction

    function void core_reset();
      staged.reset_ego();
      active.reset_ego();
      commit_pending = 0;
      computing = 0;
      velocity_end_early_ns = 0.0;
      velocity_end_late_ns = 0.0;
      clear_may_run = 0;
      pending_vx = 0;
      pending_vy = 0;
      hit_shift = 0;
      miss_decrement = 4;
      logodds_min = -128;
      logodds_max = 127;
      readout_enable = 0;
      frame_count = 0;
      applied_frame = 0;
      malformed_count = 0;
      gated_count = 0;
      first_word = 1;
      closing = 0;
      clear_deferred = 0;
      held.delete();
      held_gate_early_ns.delete();
      held_gate_late_ns.delete();
      expected_beats.delete();
      grid_known = 0;
      for (int b = 0; b < BEAMS; b++) begin
        nearest[b] = NO_HIT;
      end
    endfunction

    // CLEAR AND COMMIT
    function void clear_grid();
      for (int b = 0; b < BEAMS; b++) begin
        nearest[b] = NO_HIT;
        for (int r = 0; r < BINS; r++) begin
          grid[b][r] = 0;
        end
      end
      grid_known = 1;
      access_whole_rows(128, 1'b0, 1'b1);
    endfunction

    function void request_clear();
      clear_may_run = 1;
      if (closing) begin
        clear_deferred = 1;
      end else begin
        clear_grid();
      end
    endfunction

    function bit request_commit();
      int vx;
      int vy;
      if (commit_pending || computing) begin
        return 1;
      end
      sensor_velocity(staged.speed, staged.yaw_rate, staged.mount_x, staged.mount_y, vx, vy);
      pending_vx = vx;
      pending_vy = vy;
      computing = 1;
      velocity_end_early_ns = access_early_ns + VELOCITY_CYCLES * core_period_ns;
      velocity_end_late_ns = access_late_ns + VELOCITY_CYCLES * core_period_ns;
      return 0;
    endfunction

    // VELOCITY COMPUTATION
    // Times are compared with half a core period of slack, since the edges that they bound lie on one grid.
    function void settle(real edge_ns);
      if (computing && velocity_end_late_ns < edge_ns - core_period_ns / 2.0) begin
        computing = 0;
        commit_pending = 1;
      end
    endfunction

    // A read taken at an edge sees the state before it
    function logic [31:0] status_read(output logic [31:0] alternative);
      logic [31:0] value;
      settle(access_early_ns);
      value = '0;
      value[0] = commit_pending;
      value[2] = computing;
      value[6] = 1'b1;
      alternative = value;
      if (computing && access_late_ns >= velocity_end_early_ns + core_period_ns / 2.0) begin
        alternative[0] = 1'b1;
        alternative[2] = 1'b0;
      end
      return value;
    endfunction

    function void status_seen(logic [31:0] value);
      if (!computing) begin
        return;
      end
      if (value[0]) begin
        computing = 0;
        commit_pending = 1;
      end else if (access_early_ns > velocity_end_early_ns) begin
        velocity_end_early_ns = access_early_ns;
      end
    endfunction

    // The bench polled STATUS until it showed no clear, no computation and an empty queue
    function void idle_seen();
      clear_may_run = 0;
      if (computing) begin
        computing = 0;
        commit_pending = 1;
      end
    endfunction

    // The set is applied when commit pending was set before the edge at which the frame's first word enters the
    // gate. A first word that can meet the end of the computation is reported, because either set may take it.
    function void open_frame(real gate_early_ns, real gate_late_ns);
      settle(gate_early_ns);
      if (computing && velocity_end_early_ns < gate_late_ns - core_period_ns / 2.0) begin
        error_text = $sformatf("model: frame %0d opens within the end of a commit's computation", frame_count);
      end
      if (commit_pending) begin
        apply_pending();
      end
    endfunction

    function void apply_pending();
      active.copy_from(staged);
      active.vx = pending_vx;
      active.vy = pending_vy;
      applied_frame = frame_count;
      commit_pending = 0;
    endfunction

    // WORD PROCESSING
    // A word taken at taken_ns enters the gate one edge later, unless it waits behind a frame or a clear.
    function void accept(logic [63:0] word, real taken_ns);
      held.push_back(word);
      held_gate_early_ns.push_back(taken_ns + core_period_ns);
      if (closing || clear_may_run) begin
        held_gate_late_ns.push_back(1.0e30);
      end else begin
        held_gate_late_ns.push_back(taken_ns + core_period_ns);
      end
      drain_held(0.0);
    endfunction

    // The frame-done event is raised once the block has finished the frame. The frame had not finished before
    // done_ns, which is 0 when the bench knows no such time.
    function void frame_complete(real done_ns);
      closing = 0;
      frame_events++;
      if (clear_deferred) begin
        clear_deferred = 0;
        clear_grid();
      end
      drain_held(done_ns);
    endfunction

    function void drain_held(real done_ns);
      real gate_early_ns;
      real gate_late_ns;
      while (!closing && held.size() > 0) begin
        gate_early_ns = held_gate_early_ns.pop_front();
        gate_late_ns = held_gate_late_ns.pop_front();
        if (done_ns > gate_early_ns) begin
          gate_early_ns = done_ns;
        end
        process_word(held.pop_front(), gate_early_ns, gate_late_ns);
      end
    endfunction

    function void process_word(logic [63:0] word, real gate_early_ns, real gate_late_ns);
      int range_bin;
      int beam;
      int velocity;
      int snr;
      int entry;
      bit no_detection;
      bit frame_end;

      range_bin = int'(word[7:0]);
      beam = int'(word[14:8]);
      velocity = signed16(word[31:16]);
      snr = int'(word[39:32]);
      no_detection = word[62];
      frame_end = word[63];

      if (first_word) begin
        first_word = 0;
        open_frame(gate_early_ns, gate_late_ns);
      end

      if (no_detection && !frame_end) begin
        if (malformed_count < 65535) begin
          malformed_count++;
        end
        malformed_events++;
        return;
      end

      if (!no_detection) begin
        if (!active.direction_known[beam]) begin
          error_text = $sformatf("model: direction of beam %0d used before it was committed", beam);
        end
        if (doppler_pass(active.vx, active.vy, active.cosine[beam], active.sine[beam], velocity, active.threshold)) begin
          entry = active.weight_entry(range_bin, snr);
          if (!active.range_known[entry] || !active.angle_known[entry]) begin
            error_text = $sformatf("model: weight entry %0d used before it was committed", entry);
          end
          add_kernel(range_bin, beam, entry);
          passed_count++;
        end else if (gated_count < 65535) begin
          gated_count++;
        end
      end

      if (frame_end) begin
        sweep();
        if (readout_enable) begin
          push_readout();
        end
        frame_count++;
        first_word = 1;
        closing = 1;
      end
    endfunction

    function void add_kernel(int range_bin, int beam, int entry);
      int cell_beam;
      int cell_bin;
      int increment;
      for (int j = -2; j <= 2; j++) begin
        cell_beam = beam + j;
        if (cell_beam >= 0 && cell_beam < BEAMS) begin
          access_kernel_row(cell_beam, range_bin);
          for (int i = -2; i <= 2; i++) begin
            cell_bin = range_bin + i;
            if (cell_bin >= 0 && cell_bin < BINS) begin
              increment = kernel_increment(active.range_weight[entry][i + 2], active.angle_weight[entry][j + 2], hit_shift);
              grid[cell_beam][cell_bin] = byte'(update_cell(int'(grid[cell_beam][cell_bin]), increment, logodds_min, logodds_max));
            end
          end
        end
      end
      if (range_bin < nearest[beam]) begin
        nearest[beam] = range_bin;
      end
    endfunction

    function void sweep();
      for (int b = 0; b < BEAMS; b++) begin
        for (int r = 0; r < nearest[b] && r < BINS; r++) begin
          grid[b][r] = byte'(sweep_cell(int'(grid[b][r]), miss_decrement, logodds_min, logodds_max));
        end
        nearest[b] = NO_HIT;
      end
      access_whole_rows(128, 1'b1, 1'b1);
    endfunction

    // READOUT ORDER
    function logic [255:0] beat_of(int beam, int group, int half);
      logic [255:0] beat;
      int first_bin;
      first_bin = 64 * group + 32 * half;
      for (int l = 0; l < 32; l++) begin
        beat[8 * l +: 8] = grid[beam][first_bin + l];
      end
      return beat;
    endfunction

    function void push_readout();
      if (!grid_known) begin
        error_text = "model: readout of a grid that was not cleared after reset";
      end
      for (int b = 0; b < BEAMS; b++) begin
        for (int g = 0; g < 4; g++) begin
          expected_beats.push_back(beat_of(b, g, 0));
          expected_beats.push_back(beat_of(b, g, 1));
        end
      end
      access_whole_rows(128, 1'b1, 1'b0);
    endfunction

    // CONFIGURATION PORT
    function bit staged_address(logic [11:0] address);
      return (address >= ADDR_DOPPLER_THRESHOLD && address <= ADDR_SNR_THRESHOLD)
          || (address >= ADDR_DIRECTION && address < ADDR_DIRECTION + 12'h200)
          || (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'h100);
    endfunction

    function bit config_write(logic [11:0] address, logic [31:0] data);
      int index;
      if (address == ADDR_CONTROL) begin
        if (data[1]) begin
          return request_commit();
        end
        if (data[0]) begin
          request_clear();
        end
        return 0;
      end
      if (staged_address(address) && (commit_pending || computing)) begin
        return 1;
      end
      case (address)
        ADDR_ENGINE: readout_enable = data[0];
        ADDR_GRID: begin
          hit_shift = int'(data[2:0]);
          miss_decrement = int'(data[15:8]);
          logodds_min = signed8(data[23:16]);
          logodds_max = signed8(data[31:24]);
        end
        ADDR_DOPPLER_THRESHOLD: staged.threshold = int'(data[15:0]);
        ADDR_EGO_SPEED: staged.speed = signed16(data[15:0]);
        ADDR_EGO_YAW_RATE: staged.yaw_rate = signed16(data[15:0]);
        ADDR_MOUNT_X: staged.mount_x = signed16(data[15:0]);
        ADDR_MOUNT_Y: staged.mount_y = signed16(data[15:0]);
        ADDR_RANGE_THRESHOLD_A: begin
          for (int i = 0; i < 4; i++) begin
            staged.range_threshold[i] = int'(data[8 * i +: 8]);
          end
        end
        ADDR_RANGE_THRESHOLD_B: begin
          for (int i = 0; i < 3; i++) begin
            staged.range_threshold[4 + i] = int'(data[8 * i +: 8]);
          end
        end
        ADDR_SNR_THRESHOLD: begin
          for (int j = 0; j < 3; j++) begin
            staged.snr_threshold[j] = int'(data[8 * j +: 8]);
          end
        end
        default: begin
          if (address >= ADDR_DIRECTION && address < ADDR_DIRECTION + 12'h200 && address[1:0] == 2'b00) begin
            index = int'(address[8:2]);
            staged.cosine[index] = signed12(data[11:0]);
            staged.sine[index] = signed12(data[27:16]);
            staged.direction_known[index] = 1;
          end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'h100 && address[1:0] == 2'b00) begin
            index = int'(address[7:3]);
            for (int i = 0; i < 5; i++) begin
              if (address[2]) begin
                staged.angle_weight[index][i] = int'(data[4 * i +: 4]);
              end else begin
                staged.range_weight[index][i] = int'(data[4 * i +: 4]);
              end
            end
            if (address[2]) begin
              staged.angle_known[index] = 1;
            end else begin
              staged.range_known[index] = 1;
            end
          end
        end
      endcase
      return 0;
    endfunction

    // Reads that depend on the phase are valid only while the engine is idle. STATUS is given as it reads once a
    // commit's computation has ended.
    function logic [31:0] config_read(logic [11:0] address);
      logic [31:0] value;
      value = '0;
      case (address)
        ADDR_STATUS: begin
          value[0] = commit_pending || computing;
          value[6] = 1'b1;
        end
        ADDR_ENGINE: value[0] = readout_enable;
        ADDR_GRID: begin
          value[2:0] = hit_shift[2:0];
          value[15:8] = miss_decrement[7:0];
          value[23:16] = logodds_min[7:0];
          value[31:24] = logodds_max[7:0];
        end
        ADDR_DOPPLER_THRESHOLD: value[15:0] = staged.threshold[15:0];
        ADDR_EGO_SPEED: value[15:0] = staged.speed[15:0];
        ADDR_EGO_YAW_RATE: value[15:0] = staged.yaw_rate[15:0];
        ADDR_MOUNT_X: value[15:0] = staged.mount_x[15:0];
        ADDR_MOUNT_Y: value[15:0] = staged.mount_y[15:0];
        ADDR_RANGE_THRESHOLD_A: begin
          for (int i = 0; i < 4; i++) begin
            value[8 * i +: 8] = staged.range_threshold[i][7:0];
          end
        end
        ADDR_RANGE_THRESHOLD_B: begin
          for (int i = 0; i < 3; i++) begin
            value[8 * i +: 8] = staged.range_threshold[4 + i][7:0];
          end
        end
        ADDR_SNR_THRESHOLD: begin
          for (int j = 0; j < 3; j++) begin
            value[8 * j +: 8] = staged.snr_threshold[j][7:0];
          end
        end
        ADDR_FRAME_COUNT: value = frame_count;
        ADDR_APPLIED_FRAME: value = applied_frame;
        ADDR_MALFORMED_COUNT: value[15:0] = malformed_count[15:0];
        ADDR_GATED_COUNT: value[15:0] = gated_count[15:0];
        ADDR_ACTIVE_VELOCITY: begin
          value[15:0] = active.vx[15:0];
          value[31:16] = active.vy[15:0];
        end
        default: value = '0;
      endcase
      return value;
    endfunction
  endclass

endpackage
