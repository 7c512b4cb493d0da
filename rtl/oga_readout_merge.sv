// Readout sequencer, credit counter and FIFO between the tile chains and the readout port.
module oga_readout_merge #(
  // Seven edges from the credit check of a slot to its second beat in the FIFO, one more to
  // return a credit and one for the two-beat slot. Eight places leave a gap every ninth beat.
  parameter int FIFO_DEPTH = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         readout_start,
  output logic         readout_done,
  output logic [3:0]   read_valid,
  output logic [6:0]   read_row,
  input  logic         chain_north_valid,
  input  logic [255:0] chain_north_data,
  input  logic         chain_south_valid,
  input  logic [255:0] chain_south_data,
  input  logic         readout_ready,     // already qualified by the port reset stage
  output logic         readout_valid,
  output logic [255:0] readout_data,
  output logic         readout_last,
  output logic         busy               // enable of the root clock gate
);

  localparam logic [8:0] LAST_ROW  = 9'd511;
  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic         active;
  logic [8:0]   row_index;        // {beam, group}
  logic         slot_wait;
  logic [3:0]   credits;
  logic         issue;
  logic [1:0]   issue_tile;
  logic [6:0]   issue_row;
  logic         issue_east;
  logic         east_pending;
  logic         east_south;
  logic [6:0]   east_row;
  logic [3:0]   read_valid_next;
  logic         chain_valid;
  logic [255:0] chain_data;
  logic         head_load;
  logic         beat_accepted;
  logic [9:0]   beats_loaded;

  // SEQUENCER
  // One row read per two-cycle slot, taken only when the FIFO has room for both of its beats.
  assign issue      = active & ~slot_wait & (credits >= 4'd2);
  assign issue_tile = row_index[3:2];
  assign issue_row  = {row_index[8:4], row_index[1:0]};
  assign issue_east = row_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      row_index <= 9'd0;
      slot_wait <= 1'b0;
    end else begin
      if (readout_start) begin
        active    <= 1'b1;
        row_index <= 9'd0;
      end else if (issue) begin
        active    <= row_index != LAST_ROW;
        row_index <= row_index + 9'd1;
      end
      slot_wait <= issue;
    end
  end

  // Credits count FIFO places that are neither filled nor promised to a read in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(FIFO_DEPTH);
    end else begin
      credits <= credits - (issue ? 4'd2 : 4'd0) + 4'(head_load);
    end
  end

  // ROW READS
  // Beats of a west tile take one more cycle through the east tile's chain register, so reads to
  // east tiles leave one cycle later in their slot and every beat reaches the FIFO in order.
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      read_valid_next[tile] = (issue & ~issue_east & (issue_tile == 2'(tile))) | (east_pending & ({east_south, 1'b1} == 2'(tile)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 4'd0;
      east_pending <= 1'b0;
    end else begin
      read_valid   <= read_valid_next;
      east_pending <= issue & issue_east;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_east) begin
      east_south <= issue_tile[1];
      east_row   <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !issue_east) begin
      read_row <= issue_row;
    end else if (east_pending) begin
      read_row <= east_row;
    end
  end

  // FIFO
  assign chain_valid = chain_north_valid | chain_south_valid;
  assign chain_data  = chain_north_valid ? chain_north_data : chain_south_data;

  oga_readout_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (256)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write_valid (chain_valid),
    .write_data  (chain_data),
    .head_ready  (readout_ready),
    .load_last   (beats_loaded == LAST_BEAT),
    .head_valid  (readout_valid),
    .head_data   (readout_data),
    .head_last   (readout_last),
    .head_load   (head_load)
  );

  // LAST BEAT
  assign beat_accepted = readout_valid & readout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_loaded <= 10'd0;
      readout_done <= 1'b0;
    end else begin
      if (readout_start) begin
        beats_loaded <= 10'd0;
      end else if (head_load) begin
        beats_loaded <= beats_loaded + 10'd1;
      end
      readout_done <= beat_accepted & readout_last;
    end
  end

  assign busy = active | east_pending | (|read_valid) | (credits != 4'(FIFO_DEPTH)) | readout_valid | readout_done;

endmodule
