// STATUS during a commit's velocity computation.
module oga_eco_status_tb;

  localparam real PCLK_HALF_NS = 2.5;
  localparam int  BEATS        = 1024;

  localparam logic [11:0] ADDR_PLL_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_PLL_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CORE_RESET  = 12'h00C;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CONTROL     = 12'h100;
  localparam logic [11:0] ADDR_STATUS      = 12'h104;
  localparam logic [11:0] ADDR_ENGINE      = 12'h108;
  localparam logic [11:0] ADDR_EGO_SPEED   = 12'h114;
  localparam logic [11:0] ADDR_EGO_YAW_RATE = 12'h118;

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

  int errors = 0;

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

  // TEST
  // The first STATUS read after the commit's write must find the computation running, and commit pending must
  // follow once it ends.
  logic [31:0] rdata;
  logic        error;
  int          reads;

  initial begin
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

    apb_write(ADDR_PLL_CONTROL, 32'h0000_0B03);
    apb_write(ADDR_PLL_CONTROL, 32'h0000_0B02);
    wait_core_running();
    apb_write(ADDR_EGO_SPEED, 32'h0000_0A00);
    apb_write(ADDR_EGO_YAW_RATE, 32'h0000_019A);

    apb_write(ADDR_CONTROL, 32'h2);
    apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, error);
    $display("%0.1f ns: first STATUS after the commit 0x%08h", $realtime, rdata);
    if (rdata[2] !== 1'b1) fail("velocity busy not seen after the commit");
    if (rdata[0] !== 1'b0) fail("commit pending before the velocity is ready");
    reads = 1;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, error);
      reads++;
    end while (rdata[2] === 1'b1 && reads < 50);
    $display("%0.1f ns: STATUS 0x%08h after %0d reads", $realtime, rdata, reads);
    if (rdata[2:0] !== 3'b001) fail("velocity busy does not give way to commit pending");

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
