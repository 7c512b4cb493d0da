// Readout port across a core reset request while the last beat of a frame waits.
module oga_eco_readout_tb;

  localparam real PCLK_HALF_NS = 2.5;
  localparam int  BEATS        = 1024;

  localparam logic [11:0] ADDR_PLL_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_PLL_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CORE_RESET  = 12'h00C;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CONTROL     = 12'h100;
  localparam logic [11:0] ADDR_STATUS      = 12'h104;
  localparam logic [11:0] ADDR_ENGINE      = 12'h108;

  logic         ref_clk;
  logic         ref_clk_stop;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         detection_valid;
  logic         detection_ready;
  logic [63:0]  detection_data;
  logic         readout_valid;
  logic         readout_ready;
  logic [255:0] readout_data;
  logic         readout_last;
  logic         clk_out_west;
  logic         clk_out_east;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  oga_top dut (
    .detection_valid (detection_valid),
    .detection_ready (detection_ready),
    .detection_data  (detection_data),
    .readout_valid   (readout_valid),
    .readout_ready   (readout_ready),
    .readout_data    (readout_data),
    .readout_last    (readout_last),
    .clk_out_west    (clk_out_west),
    .clk_out_east    (clk_out_east),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ref_clk         (ref_clk),
    .rst_n           (rst_n),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_enable     (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  int    errors = 0;
  string request_kind;

  task automatic fail(string text);
    $display("%0.1f ns: %s", $realtime, text);
    errors++;
  endtask

  // CLOCKS
  real ref_half_ns;
  real given_period_ns;

  initial begin
    ref_half_ns = 5.0;
    if ($value$plusargs("period_ns=%f", given_period_ns)) begin
      ref_half_ns = given_period_ns / 2.0;
    end
    ref_clk = 1'b0;
    ref_clk_stop = 1'b0;
    forever begin
      #(ref_half_ns);
      ref_clk = ref_clk_stop ? 1'b0 : ~ref_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // PORT CHECK
  // Sampled every 50 ps, so that a last flag without valid shows however briefly it lasts.
  bit checking = 1'b0;
  int last_without_valid = 0;

  initial begin
    forever begin
      #0.05;
      if (checking && readout_last === 1'b1 && readout_valid !== 1'b1) begin
        if (last_without_valid == 0) begin
          fail($sformatf("readout_last high with readout_valid %b", readout_valid));
        end
        last_without_valid++;
      end
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) fail($sformatf("write to 0x%03h ends with an error", address));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, string what);
    logic [31:0] rdata;
    logic error;
    for (int attempt = 0; attempt < 500; attempt++) begin
      apb_access(1'b0, address, 32'd0, rdata, error);
      if (error === 1'b0 && (rdata & mask) === value) return;
    end
    fail($sformatf("gave up waiting for %s", what));
  endtask

  task automatic wait_core_running();
    poll(ADDR_PLL_STATUS, 32'h1, 32'h1, "PLL lock");
    poll(ADDR_CORE_STATUS, 32'h1, 32'h0, "core out of reset");
  endtask

  // DETECTION LINK
  // One word with both frame bits set closes an empty frame, whose swept grid is read out.
  task automatic send_empty_frame();
    int cycles;
    @(negedge clk_out_west);
    detection_data = {1'b1, 1'b1, 62'd0};
    detection_valid = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_out_west);
      if (detection_ready === 1'b1) break;
      cycles++;
      if (cycles > 1000) begin
        fail("the frame-end word is never taken");
        break;
      end
    end
    @(negedge clk_out_west);
    detection_valid = 1'b0;
  endtask

  // READOUT LINK
  // The sink takes every beat but the last, which then waits on the port.
  int beats_taken = 0;

  always @(posedge clk_out_east) begin
    if (readout_valid === 1'b1 && readout_ready === 1'b1) begin
      if (readout_last !== 1'b0) fail($sformatf("readout_last on beat %0d", beats_taken));
      beats_taken <= beats_taken + 1;
    end
  end

  always @(negedge clk_out_east) begin
    readout_ready = beats_taken < BEATS - 1;
  end

  task automatic wait_last_beat_waiting();
    int cycles = 0;
    while (!(beats_taken == BEATS - 1 && readout_valid === 1'b1 && readout_last === 1'b1)) begin
      @(posedge clk_out_east);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("last beat never waits on the port, %0d beats taken", beats_taken));
        return;
      end
    end
    repeat (4) @(posedge clk_out_east);
    if (readout_valid !== 1'b1 || readout_last !== 1'b1) fail("the waiting last beat left the port");
  endtask

  // CORE RESET REQUEST
  task automatic request_reset();
    case (request_kind)
      "pin": begin
        #3.3;
        rst_n = 1'b0;
      end
      "software": apb_write(ADDR_CORE_RESET, 32'h1);
      "lock": begin
        // The PLL drops lock two to four reference periods after the reference stops
        ref_clk_stop = 1'b1;
        poll(ADDR_PLL_STATUS, 32'h1, 32'h0, "lock to fall");
      end
      default: fail($sformatf("unknown request +reset=%s", request_kind));
    endcase
  endtask

  task automatic release_reset();
    case (request_kind)
      "pin": rst_n = 1'b1;
      "software": apb_write(ADDR_CORE_RESET, 32'h0);
      default: ref_clk_stop = 1'b0;
    endcase
  endtask

  // TEST
  logic [31:0] rdata;
  logic        error;

  initial begin
    if (!$value$plusargs("reset=%s", request_kind)) request_kind = "pin";
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    detection_valid = 1'b0;
    detection_data = '0;
    readout_ready = 1'b0;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // Bring-up: PLL at 11 times the reference, readout enabled, grid cleared
    apb_write(ADDR_PLL_CONTROL, 32'h0000_0B03);
    apb_write(ADDR_PLL_CONTROL, 32'h0000_0B02);
    wait_core_running();
    apb_write(ADDR_ENGINE, 32'h1);
    apb_write(ADDR_CONTROL, 32'h1);
    poll(ADDR_STATUS, 32'h2, 32'h0, "clear done");

    send_empty_frame();
    wait_last_beat_waiting();
    $display("%0.1f ns: beat %0d waits with readout_last high, core reset request by %s", $realtime, beats_taken,
             request_kind);

    // Valid falls at once on the request, and last must fall with it
    request_reset();
    #5;
    if (readout_valid !== 1'b0) fail("readout_valid still high after the reset request");
    if (readout_last !== 1'b0) fail("readout_last still high after the reset request");
    #300;
    if (readout_last !== 1'b0) fail("readout_last still high 300 ns after the reset request");

    release_reset();
    wait_core_running();
    repeat (20) @(posedge clk_out_east);
    if (readout_valid !== 1'b0 || readout_last !== 1'b0) begin
      fail($sformatf("after the reset, readout_valid %b and readout_last %b", readout_valid, readout_last));
    end

    $display("last without valid in %0d samples of 50 ps", last_without_valid);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
