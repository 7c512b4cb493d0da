package oga_tb_env_pkg;

  import oga_model_pkg::*;

  localparam real PCLK_HALF_NS    = 2.5;
  localparam real RESET_LENGTH_NS = 20.0;
  localparam int  APB_TIMEOUT     = 400;

  // MACRO PROBES
  // The access bench binds a probe into every grid macro. The probes count here, since a class cannot name them.
  int macro_probes = 0;
  string unplaced_probes [$];
  int probed_reads [4][8];
  int probed_writes [4][8];

  // Tile and slice numbers come from the instance path, which holds them in RTL and in a flattened tile alike
  function automatic int place_probe(string path);
    int tile;
    int macro;
    tile = -1;
    macro = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tile" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        tile = path[i + 6] - "0";
      end
      if (path.substr(i, i + 7) == "g_slice[" && i + 8 < path.len() && path[i + 8] >= "0" && path[i + 8] <= "7") begin
        macro = path[i + 8] - "0";
      end
    end
    macro_probes++;
    if (tile < 0 || macro < 0) begin
      unplaced_probes.push_back(path);
      return -1;
    end
    return 8 * tile + macro;
  endfunction

  // Tasks live in a class so that each call stays a call. Module tasks are inlined into the
  // calling process, which made the bench take minutes to compile.
  class oga_tb_env;

    virtual oga_tb_if bus;

    real   ref_period_ns;
    string test_name;
    int    seed;

    oga_model model;
    int       error_count;
    bit       check_accesses;
    int       busy_reads;          // STATUS reads that had to show velocity busy

    // RANDOM NUMBERS
    int unsigned random_state;

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(next_random() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // ERRORS
    function void report_error(string text);
      error_count++;
      if (error_count <= 30) begin
        $display("MISMATCH %0.3f ns: %s", $realtime, text);
      end
    endfunction

    function void note(string text);
      $display("%0.1f ns: %s", $realtime, text);
    endfunction

    function void check_model();
      if (model.error_text != "") begin
        report_error(model.error_text);
        model.error_text = "";
      end
    endfunction

    // OUTPUT JUDGEMENT
    // Outputs are judged from the first clock edge of the core onward, since a random start
    // state only meets the asynchronous clears at an edge of the reset request.
    bit judge_outputs;
    bit reset_applied;
    bit core_reset_expected;
    bit pll_stopped_expected;

    // DUT outputs as seen at the last falling edge of pclk
    logic        sampled_detection_ready;
    logic        sampled_apb_pready;
    logic [31:0] sampled_apb_prdata;
    logic        sampled_apb_pslverr;
    logic        sampled_irq;
    real         pclk_fall_ns;
    longint      west_edges;
    real         west_edge_ns;

    function void on_pclk_fall(logic detection_ready, logic readout_valid, logic apb_pready, logic [31:0] apb_prdata,
                               logic apb_pslverr, logic irq);
      sampled_detection_ready = detection_ready;
      sampled_apb_pready = apb_pready;
      sampled_apb_prdata = apb_prdata;
      sampled_apb_pslverr = apb_pslverr;
      sampled_irq = irq;
      pclk_fall_ns = $realtime;
      if (judge_outputs && (core_reset_expected || pll_stopped_expected || !bus.rst_n)) begin
        if (detection_ready === 1'b1) begin
          report_error("detection_ready high while the core is in reset");
        end
        if (readout_valid === 1'b1) begin
          report_error("readout_valid high while the core is in reset");
        end
      end
    endfunction

    function void on_west_rise();
      west_edges++;
      west_edge_ns = $realtime;
    endfunction

    // DETECTION SOURCE
    logic [63:0] send_queue [$];
    int          send_gap_max;
    bit          driver_busy;
    logic [63:0] driver_word;
    int          driver_gap;
    longint      west_cycle;
    longint      accepted_total;
    bit          frame_open;
    longint      frame_first_cycle;
    longint      frame_last_cycle;
    int          frame_words;
    real         worst_cycles_per_detection;
    bit          measure_rate;
    real         first_acceptance_ns;

    function void initialize_1();
      driver_busy = 1'b0;
      driver_word = '0;
      driver_gap = 0;
      send_gap_max = 0;
      west_cycle = 0;
      accepted_total = 0;
      frame_open = 1'b0;
      frame_words = 0;
      frame_first_cycle = 0;
      frame_last_cycle = 0;
      worst_cycles_per_detection = 0.0;
      measure_rate = 1'b0;
      first_acceptance_ns = -1.0;
    endfunction

    // Valid and data are set half a cycle ahead of the edge that samples them, and ready is
    // a registered output, so the transfer decision is known here.
    // Returns valid and data for the next rising edge
    function logic [64:0] on_west_fall(logic detection_ready);
      logic [64:0] drive;
      west_cycle++;
      // Outputs mean nothing before the first reset, whatever state the registers start in.
      judge_outputs = reset_applied;
      if (!driver_busy) begin
        if (driver_gap > 0) begin
          driver_gap--;
        end else if (send_queue.size() > 0) begin
          driver_word = send_queue.pop_front();
          driver_busy = 1'b1;
        end
      end
      drive = {driver_busy, driver_busy ? driver_word : 64'h0};
      if (driver_busy && detection_ready === 1'b1 && bus.rst_n) begin
        record_acceptance(driver_word);
        driver_busy = 1'b0;
        driver_gap = (send_gap_max > 0) ? random_range(0, send_gap_max) : 0;
      end
      return drive;
    endfunction

    function void record_acceptance(logic [63:0] word);
      accepted_total++;
      if (first_acceptance_ns < 0.0) begin
        first_acceptance_ns = $realtime;
      end
      if (!frame_open) begin
        frame_open = 1'b1;
        frame_first_cycle = west_cycle;
        frame_words = 0;
      end
      frame_words++;
      frame_last_cycle = west_cycle;
      if (word[63]) begin
        frame_open = 1'b0;
        if (measure_rate && frame_words > 1) begin
          real ratio;
          ratio = real'(frame_last_cycle - frame_first_cycle) / real'(frame_words - 1);
          if (ratio > worst_cycles_per_detection) begin
            worst_cycles_per_detection = ratio;
          end
        end
      end
      model.accept(word, $realtime + model.core_period_ns / 2.0);
      check_model();
    endfunction

    task abort_detections();
      send_queue.delete();
      driver_busy = 1'b0;
      driver_gap = 0;
      frame_open = 1'b0;
    endtask

    task wait_sent();
      while (send_queue.size() > 0 || driver_busy) begin
        @(posedge bus.pclk);
      end
    endtask

    // READOUT SINK
    int           ready_percent;
    bit           readout_hold;
    longint       beats_taken;
    int           beat_in_frame;
    int           frames_read;
    bit           previous_stalled;
    logic [255:0] previous_data;
    logic         previous_last;
    real          last_beat_ns;

    function void initialize_2();
      ready_percent = 100;
      readout_hold = 1'b0;
      beats_taken = 0;
      beat_in_frame = 0;
      frames_read = 0;
      previous_stalled = 1'b0;
      previous_data = '0;
      previous_last = 1'b0;
      last_beat_ns = 0.0;
    endfunction

    // Returns ready for the next rising edge
    function logic on_east_fall(logic readout_valid, logic [255:0] readout_data, logic readout_last);
      logic choose_ready;
      choose_ready = !readout_hold && (random_below(100) < ready_percent);

      if (judge_outputs && bus.rst_n && !core_reset_expected && previous_stalled) begin
        if (readout_valid !== 1'b1 || readout_data !== previous_data || readout_last !== previous_last) begin
          report_error("readout beat changed before it was taken");
        end
      end
      previous_stalled = 1'b0;

      if (judge_outputs && bus.rst_n && !core_reset_expected && readout_valid === 1'b1) begin
        if (choose_ready) begin
          take_beat(readout_data, readout_last);
        end else begin
          previous_stalled = 1'b1;
          previous_data = readout_data;
          previous_last = readout_last;
        end
      end
      return choose_ready;
    endfunction

    function void take_beat(logic [255:0] readout_data, logic readout_last);
      logic [255:0] expected;
      int beam;
      int group;
      int half;
      beats_taken++;
      last_beat_ns = $realtime;
      beam = beat_in_frame / 8;
      group = (beat_in_frame / 2) % 4;
      half = beat_in_frame % 2;
      if (model.expected_beats.size() == 0) begin
        report_error($sformatf("readout beat %0d with no frame expected", beat_in_frame));
      end else begin
        expected = model.expected_beats.pop_front();
        if (readout_data !== expected) begin
          for (int l = 0; l < 32; l++) begin
            if (readout_data[8 * l +: 8] !== expected[8 * l +: 8]) begin
              report_error($sformatf("frame %0d beam %0d bin %0d: read %0d, expected %0d", frames_read, beam,
                                     64 * group + 32 * half + l, $signed(readout_data[8 * l +: 8]),
                                     $signed(expected[8 * l +: 8])));
              break;
            end
          end
        end
      end
      if (readout_last !== (beat_in_frame == BEATS - 1)) begin
        report_error($sformatf("readout_last is %b on beat %0d", readout_last, beat_in_frame));
      end
      if (beat_in_frame == BEATS - 1) begin
        beat_in_frame = 0;
        frames_read++;
        model.frame_complete($realtime);
        check_model();
      end else begin
        beat_in_frame++;
      end
    endfunction

    // APB MASTER
    // Every task starts and ends one nanosecond after a rising edge of pclk.
    bit apb_aborted;
    real apb_done_ns;   // when the bench saw pready

    function void initialize_3();
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      bus.apb_paddr = '0;
      bus.apb_pwdata = '0;
      apb_aborted = 1'b0;
      apb_done_ns = 0.0;
    endfunction

    task pclk_align();
      @(posedge bus.pclk);
      #1;
    endtask

    task pclk_cycles(int count);
      repeat (count) begin
        @(posedge bus.pclk);
      end
      #1;
    endtask

    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output int wait_states);
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = wdata;
      apb_aborted = 1'b0;
      rdata = '0;
      error = 1'b0;
      wait_states = 0;
      @(posedge bus.pclk);
      #1;
      bus.apb_penable = 1'b1;
      forever begin
        @(negedge bus.pclk);
        #0.5;
        if (!bus.presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (sampled_apb_pready === 1'b1) begin
          rdata = sampled_apb_prdata;
          error = sampled_apb_pslverr;
          apb_done_ns = $realtime;
          break;
        end
        wait_states++;
        if (wait_states > APB_TIMEOUT) begin
          report_error($sformatf("APB access to 0x%03h never completed", address));
          apb_aborted = 1'b1;
          break;
        end
      end
      @(posedge bus.pclk);
      #1;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
      logic [31:0] rdata;
      bit error;
      int wait_states;
      apb_transfer(1'b1, address, data, rdata, error, wait_states);
      if (!apb_aborted && error !== expect_error) begin
        report_error($sformatf("APB write 0x%03h = 0x%08h: pslverr %b, expected %b", address, data, error, expect_error));
      end
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
      int wait_states;
      apb_transfer(1'b0, address, '0, data, error, wait_states);
    endtask

    task apb_check(logic [11:0] address, logic [31:0] expected, bit expect_error);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (!apb_aborted && (data !== expected || error !== expect_error)) begin
        report_error($sformatf("APB read 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b", address, data, error,
                               expected, expect_error));
      end
    endtask

    // CORE REGISTERS
    // The core takes an access four to six of its periods after the pclk edge that starts the transfer, the spread
    // being the request synchronizer's. Tasks are called just after a pclk edge, so the transfer starts at the next.
    function void expect_core_access();
      real start_ns;
      start_ns = pclk_fall_ns + PCLK_HALF_NS;
      while (start_ns < $realtime + 0.1) begin
        start_ns += 2.0 * PCLK_HALF_NS;
      end
      model.access_early_ns = start_ns + 4.0 * model.core_period_ns;
      model.access_late_ns = start_ns + 6.0 * model.core_period_ns;
    endfunction

    task core_write(logic [11:0] address, logic [31:0] data);
      bit expect_error;
      expect_core_access();
      expect_error = model.config_write(address, data);
      apb_write(address, data, expect_error);
    endtask

    task core_check(logic [11:0] address);
      logic [31:0] data;
      if (address == ADDR_STATUS) begin
        check_status(data);
      end else begin
        apb_check(address, model.config_read(address), 1'b0);
      end
    endtask

    // Either value is accepted only while the read may fall on both sides of the end of a commit's computation
    task check_status(output logic [31:0] data);
      logic [31:0] expected;
      logic [31:0] alternative;
      bit error;
      expect_core_access();
      expected = model.status_read(alternative);
      apb_read(ADDR_STATUS, data, error);
      if (apb_aborted) begin
        return;
      end
      if (error !== 1'b0 || (data !== expected && data !== alternative)) begin
        if (alternative === expected) begin
          report_error($sformatf("APB read 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr 0", ADDR_STATUS, data,
                                 error, expected));
        end else begin
          report_error($sformatf("APB read 0x%03h: 0x%08h pslverr %b, expected 0x%08h or 0x%08h pslverr 0", ADDR_STATUS,
                                 data, error, expected, alternative));
        end
      end else begin
        model.status_seen(data);
      end
      if (expected[2] && alternative[2]) begin
        busy_reads++;
      end
    endtask

    // A frame that must use the committed set waits for the velocity computation to end
    task wait_velocity();
      logic [31:0] data;
      for (int tries = 0; tries < 20; tries++) begin
        check_status(data);
        if (data[2] === 1'b0) begin
          return;
        end
      end
      report_error("STATUS shows velocity busy 20 reads after a commit");
    endtask

    task poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
      logic [31:0] data;
      bit error;
      int tries;
      tries = 0;
      forever begin
        apb_read(address, data, error);
        if (!error && (data & mask) == value) begin
          break;
        end
        tries++;
        if (tries > limit) begin
          report_error($sformatf("timed out waiting for %s (0x%03h reads 0x%08h)", what, address, data));
          break;
        end
      end
    endtask

    // PCLK REGISTERS
    logic [31:0] pll_control_value;
    logic [2:0]  irq_enable_value;
    bit          lock_lost_expected;
    int          frame_events_seen;
    int          malformed_events_seen;

    // While the PLL runs only bit 0 is written, and a different enable or divider also gives pslverr
    task pll_control_write(logic [31:0] data);
      bit refuse;
      refuse = !pll_control_value[0] && (data[1] != pll_control_value[1] || data[13:8] != pll_control_value[13:8]);
      apb_write(ADDR_PLL_CONTROL, data, refuse);
      if (pll_control_value[0]) begin
        pll_control_value = {18'h0, data[13:8], 6'h0, data[1:0]};
      end else begin
        pll_control_value[0] = data[0];
      end
    endtask

    task irq_enable_write(logic [2:0] enable);
      apb_write(ADDR_IRQ_ENABLE, {29'h0, enable}, 1'b0);
      irq_enable_value = enable;
    endtask

    // Events reach IRQ_STATUS a few pclk cycles after the core raised them, so this runs only at rest
    task check_interrupts();
      logic [31:0] expected;
      expected = '0;
      expected[0] = model.frame_events != frame_events_seen;
      expected[1] = lock_lost_expected;
      expected[2] = model.malformed_events != malformed_events_seen;
      pclk_cycles(4);
      apb_check(ADDR_IRQ_STATUS, expected, 1'b0);
      pclk_cycles(2);
      if (sampled_irq !== |(expected[2:0] & irq_enable_value)) begin
        report_error($sformatf("irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", sampled_irq, expected, irq_enable_value));
      end
      apb_write(ADDR_IRQ_STATUS, expected, 1'b0);
      frame_events_seen = model.frame_events;
      malformed_events_seen = model.malformed_events;
      lock_lost_expected = 1'b0;
      pclk_cycles(2);
      apb_check(ADDR_IRQ_STATUS, 32'h0, 1'b0);
      pclk_cycles(1);
      if (sampled_irq !== 1'b0) begin
        report_error("irq stays high after IRQ_STATUS was cleared");
      end
    endtask

    // MACRO ACCESSES
    // Counting restarts once the core is out of reset, because a reset drops commands already in the tile
    // pipelines after some of their reads.
    function void restart_access_counts();
      for (int t = 0; t < 4; t++) begin
        for (int m = 0; m < 8; m++) begin
          probed_reads[t][m] = 0;
          probed_writes[t][m] = 0;
        end
      end
      model.clear_accesses();
    endfunction

    function void check_macro_accesses();
      int reads;
      int writes;
      if (macro_probes != 32 || unplaced_probes.size() != 0) begin
        report_error($sformatf("%0d macro probes with %0d unplaced, expected 32 placed", macro_probes,
                               unplaced_probes.size()));
        foreach (unplaced_probes[i]) begin
          note($sformatf("unplaced probe %s", unplaced_probes[i]));
        end
        return;
      end
      reads = 0;
      writes = 0;
      for (int t = 0; t < 4; t++) begin
        for (int m = 0; m < 8; m++) begin
          if (probed_reads[t][m] != model.macro_reads[t][m] || probed_writes[t][m] != model.macro_writes[t][m]) begin
            report_error($sformatf("tile %0d macro %0d: %0d reads and %0d writes, expected %0d and %0d", t, m,
                                   probed_reads[t][m], probed_writes[t][m], model.macro_reads[t][m],
                                   model.macro_writes[t][m]));
          end
          reads += probed_reads[t][m];
          writes += probed_writes[t][m];
        end
      end
      note($sformatf("macro accesses since the last core reset: %0d reads, %0d writes", reads, writes));
    endfunction

    // BRING-UP
    task model_core_reset();
      model.core_reset();
      beat_in_frame = 0;
      previous_stalled = 1'b0;
    endtask

    task power_on();
      bus.rst_n = 1'b1;
      bus.presetn = 1'b1;
      // test_mode masks the PLL lock and the software reset, so that the fall of rst_n and presetn below is an
      // edge at every asynchronous clear whatever the random start state; it falls again while both are low.
      bus.test_mode = 1'b1;
      bus.scan_enable = 1'b0;
      bus.scan_in = '0;
      #1;
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      reset_applied = 1'b1;
      core_reset_effects();
      apb_reset_effects();
      pll_stopped_expected = 1'b1;
      #1;
      bus.test_mode = 1'b0;
      #(RESET_LENGTH_NS - 1.0);
      bus.presetn = 1'b1;
      bus.rst_n = 1'b1;
      pll_control_value = 32'h0000_0B01;
      pclk_cycles(3);
      apb_check(ADDR_ID, ID_VALUE, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_CORE_RESET, 32'h0, 1'b0);
      apb_check(ADDR_IRQ_STATUS, 32'h0, 1'b0);
      apb_check(ADDR_CORE_STATUS, 32'h1, 1'b0);
      apb_check(ADDR_STATUS, 32'h0, 1'b1);
      start_pll(11);
    endtask

    // In capture mode ref_clk clocks the core, and rst_n reaches it without the eight-edge stretch
    task power_on_capture();
      bus.rst_n = 1'b1;
      bus.presetn = 1'b1;
      bus.test_mode = 1'b1;
      bus.scan_enable = 1'b0;
      bus.scan_in = '0;
      #1;
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      reset_applied = 1'b1;
      core_reset_effects();
      apb_reset_effects();
      #(RESET_LENGTH_NS);
      bus.presetn = 1'b1;
      bus.rst_n = 1'b1;
      core_reset_expected = 1'b0;
      pll_control_value = 32'h0000_0B01;
      model.core_period_ns = ref_period_ns;
      pclk_cycles(3);
      apb_check(ADDR_ID, ID_VALUE, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_PLL_STATUS, 32'h0, 1'b0);
      apb_check(ADDR_CORE_STATUS, 32'h0, 1'b0);
      restart_access_counts();
    endtask

    // Lock takes 64 reference edges, so the core is surely in reset for the first 50
    task hold_reset_expectation_while_locking();
      #(50.0 * ref_period_ns);
      pll_stopped_expected = 1'b0;
      core_reset_expected = 1'b0;
    endtask

    task start_pll(int divider);
      model.core_period_ns = ref_period_ns / real'(divider);
      pll_control_write({18'h0, divider[5:0], 8'h03});
      pll_control_write({18'h0, divider[5:0], 8'h02});
      wait_pll_start();
    endtask

    // The enable and divider are taken with the release, as pll_reset was 1 before the write
    task start_pll_in_one_write(int divider);
      model.core_period_ns = ref_period_ns / real'(divider);
      pll_control_write({18'h0, divider[5:0], 8'h02});
      wait_pll_start();
    endtask

    task wait_pll_start();
      hold_reset_expectation_while_locking();
      poll(ADDR_PLL_STATUS, 32'h1, 32'h1, 400, "PLL lock");
      poll(ADDR_CORE_STATUS, 32'h1, 32'h0, 50, "core out of reset");
      restart_access_counts();
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
    endtask

    // CONFIGURATION
    task write_grid(int hit_shift, int miss_decrement, int low, int high);
      logic [31:0] value;
      value = {high[7:0], low[7:0], miss_decrement[7:0], 5'h0, hit_shift[2:0]};
      core_write(ADDR_GRID, value);
    endtask

    task write_ego(int threshold, int speed, int yaw_rate, int mount_x, int mount_y);
      core_write(ADDR_DOPPLER_THRESHOLD, {16'h0, threshold[15:0]});
      core_write(ADDR_EGO_SPEED, {16'h0, speed[15:0]});
      core_write(ADDR_EGO_YAW_RATE, {16'h0, yaw_rate[15:0]});
      core_write(ADDR_MOUNT_X, {16'h0, mount_x[15:0]});
      core_write(ADDR_MOUNT_Y, {16'h0, mount_y[15:0]});
    endtask

    task write_classes(int t0, int t1, int t2, int t3, int t4, int t5, int t6, int s0, int s1, int s2);
      core_write(ADDR_RANGE_THRESHOLD_A, {t3[7:0], t2[7:0], t1[7:0], t0[7:0]});
      core_write(ADDR_RANGE_THRESHOLD_B, {8'h0, t6[7:0], t5[7:0], t4[7:0]});
      core_write(ADDR_SNR_THRESHOLD, {8'h0, s2[7:0], s1[7:0], s0[7:0]});
    endtask

    task write_direction(int beam, int cosine, int sine);
      core_write(ADDR_DIRECTION + 12'(4 * beam), {4'h0, sine[11:0], 4'h0, cosine[11:0]});
    endtask

    task write_weights(int entry, logic [19:0] range_weights, logic [19:0] angle_weights);
      core_write(ADDR_WEIGHT + 12'(8 * entry), {12'h0, range_weights});
      core_write(ADDR_WEIGHT + 12'(8 * entry + 4), {12'h0, angle_weights});
    endtask

    // Beams spread over +-60 degrees, with cosine and sine from a short polynomial
    task write_all_directions(bit randomize);
      int cosine;
      int sine;
      int offset;
      for (int b = 0; b < BEAMS; b++) begin
        if (randomize) begin
          cosine = random_range(-2047, 2047);
          sine = random_range(-2047, 2047);
        end else begin
          offset = 2 * b - 127;
          sine = (offset * 1773) / 127;
          cosine = 2047 - (offset * offset * 1024) / (127 * 127);
        end
        write_direction(b, cosine, sine);
      end
    endtask

    task write_all_weights(bit randomize);
      logic [19:0] range_weights;
      logic [19:0] angle_weights;
      for (int e = 0; e < 32; e++) begin
        if (randomize) begin
          range_weights = 20'(next_random());
          angle_weights = 20'(next_random());
        end else begin
          range_weights = {4'd2, 4'd6, 4'(9 + e % 7), 4'd6, 4'd2};
          angle_weights = {4'd1, 4'd5, 4'(8 + e / 8), 4'd5, 4'd1};
        end
        write_weights(e, range_weights, angle_weights);
      end
    endtask

    // A commit is answered at once, so its write completes while the velocity is computed
    task commit();
      bit locked;
      locked = model.computing || model.commit_pending;
      core_write(ADDR_CONTROL, 32'h2);
      if (!locked && !apb_aborted && apb_done_ns >= model.velocity_end_early_ns) begin
        report_error($sformatf("commit write completed at %0.1f ns, after its computation ended", apb_done_ns));
      end
    endtask

    task clear_grid();
      core_write(ADDR_CONTROL, 32'h1);
    endtask

    task standard_setup(bit randomize);
      write_grid(2, 4, -128, 127);
      write_ego(256, 2560, 410, 512, -256);
      write_classes(16, 32, 64, 96, 128, 160, 224, 20, 40, 80);
      write_all_directions(randomize);
      write_all_weights(randomize);
      commit();
      core_write(ADDR_ENGINE, 32'h1);
      clear_grid();
      wait_engine_idle();
    endtask

    // IDLE AND FRAME TRACKING
    // Frames read out complete at their last beat, the others once FRAME_COUNT shows them
    task wait_engine_idle();
      logic [31:0] data;
      bit error;
      int tries;
      wait_sent();
      tries = 0;
      forever begin
        apb_read(ADDR_FRAME_COUNT, data, error);
        if (!error && data == model.frame_count) begin
          if (model.closing && model.expected_beats.size() == 0) begin
            model.frame_complete(0.0);
            check_model();
            continue;
          end
          if (!model.closing && model.held.size() == 0 && model.expected_beats.size() == 0) begin
            break;
          end
        end
        tries++;
        if (tries > 600) begin
          report_error($sformatf("frame count stuck at %0d, expected %0d", data, model.frame_count));
          break;
        end
      end
      poll(ADDR_STATUS, 32'h7F, model.config_read(ADDR_STATUS), 100, "engine idle");
      model.idle_seen();
    endtask

    task check_counters();
      core_check(ADDR_STATUS);
      core_check(ADDR_FRAME_COUNT);
      core_check(ADDR_APPLIED_FRAME);
      core_check(ADDR_MALFORMED_COUNT);
      core_check(ADDR_GATED_COUNT);
      core_check(ADDR_ACTIVE_VELOCITY);
      core_check(ADDR_GRID);
      core_check(ADDR_ENGINE);
    endtask

    // DETECTION BUILDERS
    // A pending set governs the next word when that word opens a frame
    function oga_sensor_set upcoming_set(output int vx, output int vy);
      model.settle($realtime);
      if (model.commit_pending && model.first_word) begin
        vx = model.pending_vx;
        vy = model.pending_vy;
        return model.staged;
      end
      vx = model.active.vx;
      vy = model.active.vy;
      return model.active;
    endfunction

    function int velocity_for(int beam, bit pass);
      oga_sensor_set set;
      int vx;
      int vy;
      int predicted;
      int offset;
      int threshold;
      set = upcoming_set(vx, vy);
      threshold = set.threshold;
      predicted = predicted_velocity(vx, vy, set.cosine[beam], set.sine[beam]);
      if (pass) begin
        offset = random_range(-threshold, threshold);
      end else begin
        offset = threshold + 1 + random_below(2000);
        if (random_below(2) == 1) begin
          offset = -offset;
        end
      end
      return predicted + offset;
    endfunction

    // Built against the set that will be active, which the bench knows whenever it calls this
    function logic [63:0] detection(int range_bin, int beam, bit pass, int snr, bit frame_end);
      return detection_word(range_bin, beam, velocity_for(beam, pass), snr, 1'b0, frame_end);
    endfunction

    function logic [63:0] empty_frame_end();
      return detection_word(0, 0, 0, 0, 1'b1, 1'b1);
    endfunction

    // Both window edges, then one beyond each, on consecutive range bins
    task queue_window_edges(int beam, int range_bin, int snr);
      oga_sensor_set set;
      int vx;
      int vy;
      int predicted;
      int threshold;
      set = upcoming_set(vx, vy);
      threshold = set.threshold;
      predicted = predicted_velocity(vx, vy, set.cosine[beam], set.sine[beam]);
      send_queue.push_back(detection_word(range_bin, beam, predicted + threshold, snr, 1'b0, 1'b0));
      send_queue.push_back(detection_word(range_bin + 1, beam, predicted - threshold, snr, 1'b0, 1'b0));
      send_queue.push_back(detection_word(range_bin + 2, beam, predicted + threshold + 1, snr, 1'b0, 1'b0));
      send_queue.push_back(detection_word(range_bin + 3, beam, predicted - threshold - 1, snr, 1'b0, 1'b0));
    endtask

    function logic [63:0] malformed_word();
      return detection_word(random_below(256), random_below(128), random_below(65536), random_below(256), 1'b1, 1'b0);
    endfunction

    task queue_random_frame(int count, int pass_percent);
      logic [63:0] word;
      for (int n = 0; n < count; n++) begin
        word = detection(random_below(256), random_below(128), random_below(100) < pass_percent, random_below(256),
                         n == count - 1);
        send_queue.push_back(word);
      end
    endtask

    task run_frame_and_wait();
      wait_sent();
      wait_engine_idle();
    endtask

    // RESET HELPERS
    task core_reset_effects();
      core_reset_expected = 1'b1;
      abort_detections();
      model_core_reset();
    endtask

    task apb_reset_effects();
      irq_enable_value = 3'b000;
      lock_lost_expected = 1'b0;
      frame_events_seen = model.frame_events;
      malformed_events_seen = model.malformed_events;
    endtask

    task pulse_rst_n();
      bus.rst_n = 1'b0;
      core_reset_effects();
      #(RESET_LENGTH_NS);
      bus.rst_n = 1'b1;
      core_reset_expected = 1'b0;
    endtask

    task pulse_presetn();
      bus.presetn = 1'b0;
      apb_reset_effects();
      #(RESET_LENGTH_NS);
      bus.presetn = 1'b1;
    endtask

    task after_core_reset();
      poll(ADDR_CORE_STATUS, 32'h1, 32'h0, 50, "core out of reset");
      restart_access_counts();
    endtask

    task reconfigure();
      standard_setup(1'b0);
    endtask

    // TESTS
    task wait_frames_read(int count);
      logic [31:0] status;
      bit error;
      int cycles;
      cycles = 0;
      while (frames_read < count) begin
        @(posedge bus.pclk);
        cycles++;
        if (cycles == 8000) begin
          pclk_align();
          apb_read(ADDR_STATUS, status, error);
          report_error($sformatf("readout of frame %0d missing, %0d beats taken, STATUS 0x%08h", count - 1,
                                 beats_taken, status));
          break;
        end
      end
    endtask

    task test_workload();
      real active_ns;
      real idle_start_ns;
      power_on();
      note("configuring");
      standard_setup(1'b0);
      note("configured");
      measure_rate = 1'b1;
      ready_percent = 100;
      send_gap_max = 0;
      for (int f = 0; f < 3; f++) begin
        queue_random_frame(240, 100);
        wait_sent();
        note($sformatf("frame %0d sent", f));
        wait_frames_read(f + 1);
      end
      active_ns = last_beat_ns - first_acceptance_ns;
      $display("FIGURE cycles_per_detection %0.3f", worst_cycles_per_detection);
      $display("FIGURE workload_start_ns %0.1f", first_acceptance_ns);
      $display("FIGURE workload_end_ns %0.1f", last_beat_ns);
      if (worst_cycles_per_detection > 2.0) begin
        report_error($sformatf("%0.3f cycles per detection, above 2.0", worst_cycles_per_detection));
      end
      pclk_cycles(2);
      idle_start_ns = $realtime;
      #(active_ns);
      $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      wait_engine_idle();
      check_counters();
      check_interrupts();
    endtask

    task test_random();
      power_on();
      irq_enable_write(3'b101);
      write_grid(random_below(4), random_range(1, 20), -128, 127);
      write_ego(random_range(64, 1024), random_range(-4000, 4000), random_range(-800, 800), random_range(-600, 600),
                random_range(-600, 600));
      write_classes(8, 24, 48, 80, 120, 170, 230, random_range(0, 60), random_range(60, 120), random_range(120, 255));
      write_all_directions(1'b1);
      write_all_weights(1'b1);
      commit();
      core_write(ADDR_ENGINE, 32'h1);
      clear_grid();
      wait_engine_idle();
      send_gap_max = 3;
      ready_percent = 60;
      for (int f = 0; f < 3; f++) begin
        queue_random_frame(random_range(40, 160), 55);
        if (f == 1) begin
          send_queue.insert(10, malformed_word());
        end
        run_frame_and_wait();
      end
      check_counters();
      check_interrupts();
    endtask

    task test_edges();
      int beams [4];
      int range_bins [10];
      power_on();
      standard_setup(1'b0);
      beams = '{0, 1, 126, 127};
      range_bins = '{0, 1, 62, 63, 64, 65, 254, 255, 2, 253};

      // Corner beams and bins
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 10; j++) begin
          send_queue.push_back(detection(range_bins[j], beams[i], 1'b1, random_below(256), 1'b0));
        end
      end
      send_queue.push_back(detection(100, 64, 1'b1, 50, 1'b1));
      run_frame_and_wait();

      // Forwarding distances 1 to 4 on one tile row
      send_gap_max = 0;
      send_queue.push_back(detection(100, 10, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(100, 12, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(100, 12, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(100, 8, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(101, 40, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(99, 8, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(100, 10, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(100, 6, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(63, 20, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(64, 20, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(62, 22, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(65, 18, 1'b1, 50, 1'b0));

      // Masked lanes next to a written word, then a sweep right after the last update
      send_queue.push_back(detection(255, 10, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(2, 14, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(3, 1, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(1, 2, 1'b1, 50, 1'b1));
      run_frame_and_wait();

      // Gate limits: exactly at the threshold on both sides, and one beyond
      begin
        int beam;
        int predicted;
        int threshold;
        beam = 33;
        threshold = model.active.threshold;
        predicted = predicted_velocity(model.active.vx, model.active.vy, model.active.cosine[beam], model.active.sine[beam]);
        send_queue.push_back(detection_word(120, beam, predicted + threshold, 60, 1'b0, 1'b0));
        send_queue.push_back(detection_word(121, beam, predicted - threshold, 60, 1'b0, 1'b0));
        send_queue.push_back(detection_word(122, beam, predicted + threshold + 1, 60, 1'b0, 1'b0));
        send_queue.push_back(detection_word(123, beam, predicted - threshold - 1, 60, 1'b0, 1'b1));
      end
      run_frame_and_wait();
      check_counters();

      // Projection rounding and weight groups
      // A yaw rate of 4096 carries mount_x straight into vy, giving vx 1 and vy 256. A change of 8 in a sine then
      // moves that beam's prediction by exactly one, and beam 64 at cos 2047 and sin 0 lies one unit below a step.
      write_ego(40, 1, 4096, 256, 0);
      write_direction(64, 2047, 0);

      // Weight entries 11, 10 and 9 share a clock-gated group and go in falling order, so a write that also lands
      // on a neighbour leaves the wrong weights in entry 11 or 10.
      write_weights(11, {4'd3, 4'd7, 4'd12, 4'd7, 4'd3}, {4'd1, 4'd4, 4'd9, 4'd4, 4'd1});
      write_weights(10, {4'd1, 4'd5, 4'd10, 4'd5, 4'd1}, {4'd2, 4'd5, 4'd8, 4'd5, 4'd2});
      write_weights(9, {4'd2, 4'd4, 4'd8, 4'd4, 4'd2}, {4'd1, 4'd3, 4'd7, 4'd3, 4'd1});
      commit();
      wait_velocity();

      // Window edges on beams 64 and 27
      // Beam 27 keeps its sine of -1019, whose bit 3 is clear.
      queue_window_edges(64, 130, 60);
      queue_window_edges(27, 150, 60);

      // Range class 2 with SNR classes 3, 2 and 1
      send_queue.push_back(detection(40, 90, 1'b1, 100, 1'b0));
      send_queue.push_back(detection(48, 96, 1'b1, 60, 1'b0));
      send_queue.push_back(detection(56, 102, 1'b1, 30, 1'b1));
      run_frame_and_wait();
      check_counters();
    endtask

    task test_clamps();
      power_on();
      write_ego(256, 2560, 410, 512, -256);
      write_classes(255, 255, 255, 255, 255, 255, 255, 100, 255, 255);
      write_all_directions(1'b0);
      for (int e = 0; e < 32; e++) begin
        write_weights(e, {4'd1, 4'd2, 4'd5, 4'd2, 4'd1}, {4'd1, 4'd3, 4'd8, 4'd3, 4'd1});
      end
      write_weights(1, {5{4'd15}}, {5{4'd15}});
      write_weights(28, {4'd0, 4'd15, 4'd0, 4'd15, 4'd0}, {4'd15, 4'd0, 4'd15, 4'd0, 4'd15});
      commit();
      core_write(ADDR_ENGINE, 32'h1);
      write_grid(0, 4, -128, 127);
      clear_grid();
      wait_engine_idle();

      // Cell at +40, then K = 225 with hit_shift 0
      send_queue.push_back(detection(140, 50, 1'b1, 0, 1'b0));
      send_queue.push_back(detection(140, 50, 1'b1, 200, 1'b0));
      send_queue.push_back(detection(141, 50, 1'b1, 200, 1'b0));
      send_queue.push_back(detection(141, 50, 1'b1, 200, 1'b1));
      run_frame_and_wait();

      // Largest decrement past the lower clamp, twice
      write_grid(0, 129, -128, 127);
      send_queue.push_back(empty_frame_end());
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      write_grid(0, 255, -128, 127);
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();

      // Narrow limits, lanes written with a zero increment are clamped as well
      clear_grid();
      write_grid(1, 3, -20, 30);
      send_queue.push_back(detection(200, 90, 1'b1, 200, 1'b0));
      send_queue.push_back(detection(200, 90, 1'b1, 0, 1'b0));
      send_queue.push_back(detection(255, 127, 1'b1, 200, 1'b1));
      run_frame_and_wait();
      write_grid(0, 0, -128, 10);
      send_queue.push_back(detection(201, 90, 1'b1, 200, 1'b1));
      run_frame_and_wait();

      // Minimum above maximum
      write_grid(3, 7, 20, -20);
      send_queue.push_back(detection(30, 70, 1'b1, 200, 1'b0));
      send_queue.push_back(detection(35, 71, 1'b1, 0, 1'b1));
      run_frame_and_wait();
      check_counters();
    endtask

    task test_frames();
      power_on();
      irq_enable_write(3'b111);
      standard_setup(1'b0);
      send_gap_max = 2;
      ready_percent = 80;

      // Empty frame, then two frame ends back to back
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      check_interrupts();
      send_queue.push_back(detection(20, 20, 1'b1, 30, 1'b1));
      send_queue.push_back(empty_frame_end());
      send_queue.push_back(detection(21, 21, 1'b1, 30, 1'b1));
      send_queue.push_back(detection(22, 22, 1'b1, 30, 1'b0));
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();

      // Frame ends that issue no command, with the link and APB quiet until the readout ends
      send_queue.push_back(empty_frame_end());
      wait_sent();
      wait_frames_read(frames_read + 1);
      send_queue.push_back(detection(40, 60, 1'b0, 30, 1'b1));
      wait_sent();
      wait_frames_read(frames_read + 1);
      wait_engine_idle();

      // Malformed words, two of them back to back
      queue_random_frame(30, 70);
      send_queue.insert(5, malformed_word());
      send_queue.insert(6, malformed_word());
      send_queue.insert(20, malformed_word());
      run_frame_and_wait();
      check_counters();
      check_interrupts();

      // Clear inside a frame, once the words before it are in the gate
      queue_random_frame(20, 80);
      void'(send_queue.pop_back());
      wait_sent();
      pclk_cycles(8);
      clear_grid();
      queue_random_frame(20, 80);
      run_frame_and_wait();

      // Clear between frames
      queue_random_frame(25, 80);
      run_frame_and_wait();
      clear_grid();
      queue_random_frame(25, 80);
      run_frame_and_wait();

      // Clear requested during a readout runs before the queued words of the next frame
      readout_hold = 1'b1;
      queue_random_frame(20, 80);
      send_queue.push_back(detection(77, 77, 1'b1, 30, 1'b0));
      send_queue.push_back(detection(78, 77, 1'b1, 30, 1'b0));
      wait_sent_or_blocked();
      clear_grid();
      // The waiting clear reads as busy in STATUS from its request on
      poll(ADDR_STATUS, 32'h2, 32'h2, 0, "clear busy while the readout holds it off");
      readout_hold = 1'b0;
      send_queue.push_back(detection(79, 78, 1'b1, 30, 1'b1));
      run_frame_and_wait();

      // Readout disabled
      core_write(ADDR_ENGINE, 32'h0);
      queue_random_frame(30, 60);
      run_frame_and_wait();
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      core_write(ADDR_ENGINE, 32'h1);
      queue_random_frame(30, 60);
      run_frame_and_wait();
      check_counters();
      check_interrupts();
    endtask

    // Returns once the queue has taken what it can while the readout is held
    task wait_sent_or_blocked();
      int quiet;
      quiet = 0;
      while (quiet < 10) begin
        @(posedge bus.pclk);
        if (driver_busy && sampled_detection_ready !== 1'b1) begin
          quiet++;
        end else if (!driver_busy && send_queue.size() == 0) begin
          quiet = 10;
        end else begin
          quiet = 0;
        end
      end
    endtask

    task test_commit();
      power_on();
      write_grid(2, 4, -128, 127);

      // Commit before the first frame after reset governs frame 0
      write_ego(200, 2560, 0, 0, 0);
      write_classes(16, 32, 64, 96, 128, 160, 224, 20, 40, 80);
      write_all_directions(1'b0);
      write_all_weights(1'b0);
      commit();
      core_check(ADDR_STATUS);
      core_check(ADDR_ACTIVE_VELOCITY);
      core_write(ADDR_EGO_SPEED, 32'h0000_1234);
      core_write(ADDR_DIRECTION + 12'h010, 32'h0000_0100);
      core_write(ADDR_WEIGHT + 12'h008, 32'h0001_2345);
      commit();
      core_check(ADDR_EGO_SPEED);
      core_write(ADDR_ENGINE, 32'h1);
      clear_grid();
      wait_engine_idle();
      queue_random_frame(40, 60);
      run_frame_and_wait();
      check_counters();

      // A set committed between frames
      write_ego(64, -3000, 300, 400, 100);
      commit();
      queue_random_frame(30, 70);
      run_frame_and_wait();
      check_counters();

      // The velocity was still computed when that frame opened, so the set waits for an empty frame
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      check_counters();

      // A set committed during a readout while words of the next frame wait in the queue
      readout_hold = 1'b1;
      queue_random_frame(20, 70);
      write_ego(300, 1500, -200, 0, 300);
      begin
        int next_vx;
        int next_vy;
        sensor_velocity(model.staged.speed, model.staged.yaw_rate, model.staged.mount_x, model.staged.mount_y, next_vx,
                        next_vy);
        for (int n = 0; n < 6; n++) begin
          int beam;
          int predicted;
          beam = random_below(128);
          predicted = predicted_velocity(next_vx, next_vy, model.staged.cosine[beam], model.staged.sine[beam]);
          send_queue.push_back(detection_word(random_below(256), beam, predicted + random_range(-350, 350),
                                              random_below(256), 1'b0, 1'b0));
        end
      end
      wait_sent_or_blocked();
      commit();
      core_check(ADDR_APPLIED_FRAME);
      readout_hold = 1'b0;
      send_queue.push_back(detection(5, 5, 1'b1, 10, 1'b1));
      run_frame_and_wait();
      check_counters();

      // A commit in mid-frame waits for the next frame
      queue_random_frame(40, 70);
      void'(send_queue.pop_back());
      wait_sent();
      pclk_cycles(8);
      write_ego(100, 800, 0, 0, 0);
      write_all_directions(1'b1);
      write_all_weights(1'b1);
      commit();
      send_queue.push_back(detection(9, 9, 1'b1, 10, 1'b1));
      run_frame_and_wait();
      check_counters();
      queue_random_frame(20, 70);
      run_frame_and_wait();
      check_counters();

      // An empty frame applies a set too
      write_ego(150, 1000, 100, 200, 200);
      commit();
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      check_counters();
      queue_random_frame(20, 70);
      run_frame_and_wait();
      check_counters();

      // Writes refused while a commit is computed or pending
      // The access right after a commit falls inside its velocity computation, and every later one finds
      // the commit pending.
      write_ego(120, 900, -150, 300, -200);
      commit();
      core_write(ADDR_EGO_SPEED, 32'h0000_0777);
      write_direction(5, 1200, -900);
      write_weights(3, {5{4'd9}}, {5{4'd9}});
      core_check(ADDR_STATUS);
      core_check(ADDR_EGO_SPEED);
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      check_counters();

      commit();
      commit();
      core_check(ADDR_STATUS);

      // Beam 5 with weight entry 3 shows a refused table write that took effect
      send_queue.push_back(detection(10, 5, 1'b1, 100, 1'b0));
      send_queue.push_back(detection(12, 5, 1'b1, 100, 1'b0));
      queue_random_frame(20, 70);
      run_frame_and_wait();
      check_counters();
      if (busy_reads == 0) begin
        report_error("no STATUS read fell surely inside a commit's computation");
      end
    endtask

    task measure_core_period(real expected_ns);
      real first_ns;
      longint first_edge;
      real period_ns;
      pclk_align();
      first_ns = west_edge_ns;
      first_edge = west_edges;
      pclk_cycles(40);
      period_ns = (west_edge_ns - first_ns) / real'(west_edges - first_edge);
      if (period_ns < expected_ns * 0.99 || period_ns > expected_ns * 1.01) begin
        report_error($sformatf("clk_out_west period %0.4f ns, expected %0.4f ns", period_ns, expected_ns));
      end
      pclk_align();
    endtask

    task stop_pll(logic [31:0] data);
      pll_control_write(data);
      abort_detections();
      model_core_reset();
      poll(ADDR_PLL_STATUS, 32'h1, 32'h0, 20, "lock to fall");
      core_reset_expected = 1'b1;
      pll_stopped_expected = 1'b1;
      poll(ADDR_CORE_STATUS, 32'h1, 32'h1, 20, "core in reset");
    endtask

    // Returns once the sink has taken count more beats
    task wait_beats(int count);
      longint target;
      int cycles;
      target = beats_taken + count;
      cycles = 0;
      while (beats_taken < target) begin
        @(posedge bus.pclk);
        cycles++;
        if (cycles == 4000) begin
          report_error($sformatf("%0d readout beats taken, expected %0d", beats_taken, target));
          break;
        end
      end
      pclk_align();
    endtask

    task test_pll();
      power_on();
      irq_enable_write(3'b010);
      measure_core_period(ref_period_ns / 11.0);
      standard_setup(1'b0);
      queue_random_frame(30, 70);
      run_frame_and_wait();

      // Refused while running, accepted in reset
      note("Refused while running, accepted in reset");
      pll_control_write(32'h0000_0A02);
      pll_control_write(32'h0000_0B00);
      pll_control_write(32'h0000_0B02);
      apb_check(ADDR_PLL_CONTROL, 32'h0000_0B02, 1'b0);
      apb_check(ADDR_PLL_STATUS, 32'h1, 1'b0);

      // The divider is refused here, but bit 0 is still written and stops the PLL
      stop_pll(32'h0000_0A03);
      apb_check(ADDR_PLL_CONTROL, 32'h0000_0B03, 1'b0);
      apb_check(ADDR_GRID, 32'h0, 1'b1);
      pll_control_write(32'h0000_0A03);
      apb_check(ADDR_PLL_CONTROL, 32'h0000_0A03, 1'b0);
      start_pll(10);
      measure_core_period(ref_period_ns / 10.0);
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();
      check_counters();
      check_interrupts();

      // One write from the reset value starts the PLL
      note("One write from the reset value starts the PLL");
      stop_pll(pll_control_value | 32'h1);
      pll_control_write(32'h0000_0B01);
      apb_check(ADDR_PLL_CONTROL, 32'h0000_0B01, 1'b0);
      start_pll_in_one_write(5);
      measure_core_period(ref_period_ns / 5.0);

      stop_pll(pll_control_value | 32'h1);
      start_pll(11);
      measure_core_period(ref_period_ns / 11.0);

      // A PLL reset held by test_mode is no lock loss
      note("A PLL reset held by test_mode is no lock loss");
      abort_detections();
      bus.test_mode = 1'b1;
      pclk_cycles(20);
      apb_check(ADDR_PLL_STATUS, 32'h0, 1'b0);
      bus.test_mode = 1'b0;
      core_reset_effects();
      pll_stopped_expected = 1'b1;
      hold_reset_expectation_while_locking();
      poll(ADDR_PLL_STATUS, 32'h1, 32'h1, 400, "PLL relock");
      after_core_reset();
      measure_core_period(ref_period_ns / 11.0);
      check_interrupts();
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();
      check_counters();
      check_interrupts();

      // ref_clk stops in mid-readout, with the next frame waiting at the link
      note("ref_clk stops in mid-readout, with the next frame waiting at the link");
      irq_enable_write(3'b001);
      queue_random_frame(40, 70);
      queue_random_frame(20, 70);
      wait_beats(300);
      bus.ref_clk_stop = 1'b1;
      poll(ADDR_PLL_STATUS, 32'h1, 32'h0, 40, "lock to fall with ref_clk stopped");
      core_reset_effects();
      pll_stopped_expected = 1'b1;
      lock_lost_expected = 1'b1;
      apb_check(ADDR_CORE_STATUS, 32'h1, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_IRQ_STATUS, 32'h2, 1'b0);
      if (sampled_irq !== 1'b0) begin
        report_error("irq is high with lock lost not enabled");
      end
      irq_enable_write(3'b011);
      pclk_cycles(2);
      if (sampled_irq !== 1'b1) begin
        report_error("irq stays low with lock lost set and enabled");
      end
      apb_check(ADDR_GRID, 32'h0, 1'b1);
      apb_check(ADDR_STATUS, 32'h0, 1'b1);
      apb_write(ADDR_CONTROL, 32'h1, 1'b1);

      // detection_ready and readout_valid are judged at every pclk fall while ref_clk stays stopped
      pclk_cycles(40);
      bus.ref_clk_stop = 1'b0;
      hold_reset_expectation_while_locking();
      poll(ADDR_PLL_STATUS, 32'h1, 32'h1, 400, "PLL relock after ref_clk returned");
      first_access_after_core_reset();
      after_core_reset();
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      measure_core_period(ref_period_ns / 11.0);
      check_interrupts();
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();
      check_counters();
      check_interrupts();
    endtask

    // A core access cut by rst_n ends with an error and is never repeated
    task cut_access_by_rst_n(int accesses_before, real delay_ns);
      logic [31:0] rdata;
      bit error;
      int wait_states;
      real reset_ns;
      real done_ns;
      for (int n = 0; n < accesses_before; n++) begin
        core_check(ADDR_ENGINE);
      end
      reset_ns = 0.0;
      done_ns = 0.0;
      fork
        begin
          apb_transfer(1'b1, ADDR_GRID, 32'h5A33_1106, rdata, error, wait_states);
          done_ns = $realtime;
        end
        begin
          #(delay_ns);
          reset_ns = $realtime;
          pulse_rst_n();
        end
      join

      // Two pclk cycles of margin for the synchronizer that carries the reset to the APB side
      if (!error && reset_ns < done_ns - 1.0 - 4.0 * PCLK_HALF_NS) begin
        report_error($sformatf("core access completed without pslverr although rst_n fell %0.1f ns before its end",
                               done_ns - 1.0 - reset_ns));
      end
      after_core_reset();
      core_check(ADDR_GRID);
      pclk_cycles(10);
      core_check(ADDR_GRID);
      core_check(ADDR_FRAME_COUNT);
    endtask

    // A core access cut by presetn is abandoned, its write may land once and never again
    task cut_access_by_presetn(int accesses_before, real delay_ns);
      logic [31:0] rdata;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      bit error;
      int wait_states;
      for (int n = 0; n < accesses_before; n++) begin
        core_check(ADDR_ENGINE);
      end
      old_value = model.config_read(ADDR_GRID);
      value = old_value ^ 32'h0103_0F01;
      fork
        begin
          apb_transfer(1'b1, ADDR_GRID, value, rdata, error, wait_states);
        end
        begin
          #(delay_ns);
          pulse_presetn();
        end
      join
      pclk_cycles(3);
      apb_read(ADDR_GRID, new_value, error);
      if (error || (new_value !== old_value && new_value !== value)) begin
        report_error($sformatf("GRID reads 0x%08h pslverr %b after presetn cut its write, expected 0x%08h or 0x%08h",
                               new_value, error, old_value, value));
      end
      void'(model.config_write(ADDR_GRID, new_value));
      pclk_cycles(10);
      core_check(ADDR_GRID);
      core_check(ADDR_ENGINE);
      apb_check(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
    endtask

    // The core may still be in reset, then the access ends at once with an error
    task first_access_after_core_reset();
      logic [31:0] rdata;
      bit error;
      int wait_states;
      apb_transfer(1'b0, ADDR_GRID, '0, rdata, error, wait_states);
      if (error ? rdata !== 32'h0 : rdata !== model.config_read(ADDR_GRID)) begin
        report_error($sformatf("first GRID read after the core reset: 0x%08h pslverr %b", rdata, error));
      end
    endtask

    task test_resets();
      logic [31:0] rdata;
      bit error;
      int wait_states;
      power_on();
      irq_enable_write(3'b001);
      standard_setup(1'b0);

      // rst_n alone in mid-traffic, then a core access in the first cycle after it
      note("rst_n alone in mid-traffic, then a core access in the first cycle after it");
      send_gap_max = 1;
      queue_random_frame(200, 70);
      #(60.0);
      pclk_align();
      pulse_rst_n();
      first_access_after_core_reset();
      after_core_reset();
      apb_check(ADDR_PLL_STATUS, 32'h1, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
      check_counters();
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();

      // presetn alone in mid-traffic: the core goes on, and a write in the first cycle after it is kept
      note("presetn alone in mid-traffic: the core goes on, and a write in the first cycle after it is kept");
      queue_random_frame(120, 70);
      #(40.0);
      pclk_align();
      pulse_presetn();
      irq_enable_write(3'b100);
      apb_check(ADDR_IRQ_ENABLE, 32'h4, 1'b0);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_PLL_STATUS, 32'h1, 1'b0);
      apb_check(ADDR_CORE_RESET, 32'h0, 1'b0);
      run_frame_and_wait();
      check_counters();
      check_interrupts();

      // A core access in the first cycle after presetn
      note("A core access in the first cycle after presetn");
      pclk_align();
      pulse_presetn();
      core_check(ADDR_GRID);

      // Software core reset in mid-traffic
      note("Software core reset in mid-traffic");
      queue_random_frame(60, 70);
      #(30.0);
      pclk_align();
      apb_write(ADDR_CORE_RESET, 32'h1, 1'b0);
      core_reset_effects();
      pclk_cycles(4);
      apb_check(ADDR_CORE_STATUS, 32'h1, 1'b0);
      apb_check(ADDR_GRID, 32'h0, 1'b1);
      apb_write(ADDR_CONTROL, 32'h1, 1'b1);
      apb_write(ADDR_CORE_RESET, 32'h0, 1'b0);
      core_reset_expected = 1'b0;
      first_access_after_core_reset();
      after_core_reset();
      check_counters();
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();

      // A reset of one side alone after odd and even access counts replays nothing
      note("A reset of one side alone after odd and even access counts replays nothing");
      for (int parity = 0; parity < 2; parity++) begin
        for (int n = 0; n < parity + 1; n++) begin
          core_check(ADDR_ENGINE);
        end
        write_grid(3, 77, -100, 100);
        pclk_align();
        pulse_rst_n();
        after_core_reset();
        core_check(ADDR_GRID);
        pclk_cycles(10);
        core_check(ADDR_GRID);
        for (int n = 0; n < parity + 1; n++) begin
          core_check(ADDR_ENGINE);
        end
        write_grid(2, 55, -90, 90);
        pclk_align();
        pulse_presetn();
        core_check(ADDR_GRID);
        core_check(ADDR_ENGINE);
        pclk_cycles(10);
        core_check(ADDR_GRID);
      end

      // Resets that cut a core access in flight
      note("Resets that cut a core access in flight");
      cut_access_by_rst_n(1, 7.0);
      cut_access_by_rst_n(2, 7.0);
      cut_access_by_presetn(1, 7.0);
      cut_access_by_presetn(2, 7.0);
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();
      check_counters();
    endtask

    task test_reset_lengths();
      int access_ns;
      real start_ns;
      int steps;
      power_on();
      standard_setup(1'b0);

      // Length of a core access, for the sweeps below
      note("Length of a core access, for the sweeps below");
      pclk_align();
      start_ns = $realtime;
      core_check(ADDR_GRID);
      access_ns = int'($realtime - start_ns) + 10;

      // Assertion point swept over a core access, about one core cycle apart for rst_n
      note("Assertion point swept over a core access, about one core cycle apart for rst_n");
      steps = int'(real'(access_ns) / 0.9);
      for (int step = 0; step < steps; step++) begin
        pclk_align();
        cut_access_by_rst_n(1 + step % 2, 0.5 + 0.9 * step);
      end
      steps = int'(real'(access_ns) / 1.7);
      for (int step = 0; step < steps; step++) begin
        pclk_align();
        cut_access_by_presetn(1 + step % 2, 0.5 + 1.7 * step);
      end

      // Both together: PLL_CONTROL resets as at power-on
      note("Both together: PLL_CONTROL resets as at power-on");
      pclk_align();
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      core_reset_effects();
      apb_reset_effects();
      #(RESET_LENGTH_NS);
      bus.rst_n = 1'b1;
      bus.presetn = 1'b1;
      pll_stopped_expected = 1'b1;
      pll_control_value = 32'h0000_0B01;
      pclk_cycles(3);
      apb_check(ADDR_PLL_CONTROL, pll_control_value, 1'b0);
      apb_check(ADDR_PLL_STATUS, 32'h0, 1'b0);
      apb_check(ADDR_CORE_STATUS, 32'h1, 1'b0);
      start_pll(11);
      reconfigure();
      queue_random_frame(30, 70);
      run_frame_and_wait();

      // Each reset alone in mid-traffic
      note("Each reset alone in mid-traffic");
      queue_random_frame(100, 70);
      #(50.0);
      pulse_rst_n();
      after_core_reset();
      check_counters();
      reconfigure();
      queue_random_frame(100, 70);
      #(50.0);
      pulse_presetn();
      pclk_cycles(3);
      run_frame_and_wait();
      check_counters();
      check_interrupts();
    endtask

    // Only the directions and weight entries that the capture-mode frames use, to keep the test short. The tables
    // keep their contents through a core reset, so they are written once.
    task capture_setup(bit write_tables);
      write_grid(2, 4, -128, 127);
      write_ego(256, 2560, 410, 512, -256);
      write_classes(16, 32, 64, 96, 128, 160, 224, 20, 40, 80);
      if (write_tables) begin
        for (int b = 8; b <= 12; b++) begin
          write_direction(b, 2047 - 40 * b, 150 * b - 1200);
        end
        for (int e = 0; e < 4; e++) begin
          write_weights(e, {4'd2, 4'd6, 4'(9 + e), 4'd6, 4'd2}, {4'd1, 4'd5, 4'(8 + e), 4'd5, 4'd1});
        end
      end
      commit();
      core_write(ADDR_ENGINE, 32'h1);
      clear_grid();
      wait_engine_idle();
    endtask

    // Range bins below 16 on beams 8 to 12, in every SNR class
    task queue_capture_frame();
      send_queue.push_back(detection(10, 10, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(12, 10, 1'b1, 10, 1'b0));
      send_queue.push_back(detection(10, 11, 1'b0, 30, 1'b0));
      send_queue.push_back(detection(8, 9, 1'b1, 100, 1'b0));
      send_queue.push_back(detection(1, 8, 1'b1, 50, 1'b0));
      send_queue.push_back(detection(14, 12, 1'b1, 30, 1'b0));
      send_queue.push_back(detection(11, 10, 1'b1, 50, 1'b1));
    endtask

    // A minimum rst_n in capture mode gives the core two edges, which clear a word that has just entered the gate
    // and a row read in mid-readout
    task test_capture_reset();
      longint taken;
      int waited;
      power_on_capture();
      capture_setup(1'b1);
      send_queue.push_back(empty_frame_end());
      run_frame_and_wait();
      check_counters();

      for (int edges = 0; edges < 4; edges++) begin
        note($sformatf("rst_n low for %0.1f ns, %0d core edges after a word was taken", RESET_LENGTH_NS, edges));
        taken = accepted_total + 1;
        send_queue.push_back(detection(10, 10, 1'b1, 50, 1'b0));

        // The driver counts a word half a cycle ahead of the edge that takes it, and ref_clk is the core clock here
        while (accepted_total < taken) begin
          @(posedge bus.ref_clk);
        end
        repeat (edges) begin
          @(posedge bus.ref_clk);
        end
        #1;
        pulse_rst_n();

        // Registers back at their reset values
        after_core_reset();
        check_counters();

        // Set, clear and a frame again
        capture_setup(1'b0);
        queue_capture_frame();
        run_frame_and_wait();
        check_counters();
      end

      // rst_n in mid-readout. With test_mode high every clock gate is open, so a row read that a core reset leaves
      // in a tile goes on through the chains into the readout FIFO, and leaves at the port as a beat with no frame
      // expected. Tile 0 reads the rows of beats 0 to 7, then those of beats 32 to 39. While readout_ready stays high,
      // the first of these later reads is in the sequencer's read register 8 core edges after beat 16 is taken,
      // and then passes the tile's four read registers, one an edge, before its beats enter the chain. The cut
      // steps one edge at a time from 8 to 12 edges after beat 16, so that each of those five registers is cut
      // while it holds that read.
      ready_percent = 100;
      readout_hold = 1'b0;
      for (int edges = 8; edges <= 12; edges++) begin
        note($sformatf("rst_n low for %0.1f ns in mid-readout, %0d core edges after beat 16 was taken",
                       RESET_LENGTH_NS, edges));
        capture_setup(1'b0);
        send_queue.push_back(empty_frame_end());
        wait_sent();
        taken = beats_taken + 17;
        waited = 0;
        while (beats_taken < taken && waited < 4000) begin
          @(posedge bus.ref_clk);
          waited++;
        end
        if (beats_taken < taken) begin
          report_error($sformatf("readout did not reach beat 16, %0d beats taken", beats_taken));
        end
        repeat (edges) begin
          @(posedge bus.ref_clk);
        end
        #1;
        pulse_rst_n();
        after_core_reset();
        check_counters();
      end

      // A whole frame after the last cut
      capture_setup(1'b0);
      queue_capture_frame();
      run_frame_and_wait();
      check_counters();
    endtask

    task finish_bench();
      check_model();
      if (model.expected_beats.size() != 0) begin
        report_error($sformatf("%0d readout beats expected but never sent", model.expected_beats.size()));
      end
      if (check_accesses) begin
        check_macro_accesses();
      end
      $display("test %s seed %0d: %0d words taken, %0d detections passed, %0d frames read out, %0d errors", test_name,
               seed, accepted_total, model.passed_count, frames_read, error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // SET-UP
    function new(virtual oga_tb_if bus);
      this.bus = bus;
      error_count = 0;
      busy_reads = 0;
      judge_outputs = 1'b0;
      reset_applied = 1'b0;
      core_reset_expected = 1'b0;
      pll_stopped_expected = 1'b0;
      pll_control_value = 32'h0000_0B01;
      irq_enable_value = 3'b000;
      lock_lost_expected = 1'b0;
      frame_events_seen = 0;
      malformed_events_seen = 0;
      west_edges = 0;
      west_edge_ns = 0.0;
      sampled_detection_ready = 1'b0;
      sampled_apb_pready = 1'b0;
      sampled_apb_prdata = '0;
      sampled_apb_pslverr = 1'b0;
      sampled_irq = 1'b0;
      pclk_fall_ns = 0.0;
      model = new();
      bus.rst_n = 1'b1;
      bus.presetn = 1'b1;
      bus.test_mode = 1'b0;
      bus.scan_enable = 1'b0;
      bus.scan_in = '0;
      initialize_1();
      initialize_2();
      initialize_3();

      ref_period_ns = 10.0;
      void'($value$plusargs("period_ns=%f", ref_period_ns));
      // A partition's run passes its core clock period, as the clock generator in the bench top reads it.
      if (ref_period_ns < 2.0) begin
        ref_period_ns = ref_period_ns * 11.0;
      end
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      check_accesses = $test$plusargs("macro_accesses");
      model.core_period_ns = ref_period_ns / 11.0;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    task run();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "edges": test_edges();
        "clamps": test_clamps();
        "frames": test_frames();
        "commit": test_commit();
        // The plusarg lists hold twelve runs, the most that sign-off takes, so the pll run carries the
        // capture-mode reset test as well.
        "pll": begin
          test_pll();
          test_capture_reset();
        end
        "resets": test_resets();
        "reset_lengths": test_reset_lengths();
        "capture_reset": test_capture_reset();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

  endclass

endpackage
