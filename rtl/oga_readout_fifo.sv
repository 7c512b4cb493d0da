// Readout beat FIFO with two registered output slots that drive the readout port in turn.
module oga_readout_fifo #(
  parameter int DEPTH       = 9,
  parameter int WIDTH       = 256,
  parameter int COUNT_WIDTH = 4    // holds DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             head_ready,   // head accepted in this cycle
  input  logic             load_last,    // flag stored with the entry that moves into a slot in this cycle
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_last,    // flag of the slot on the port, low while no slot is full
  output logic             head_load     // an entry moves into a slot, freeing its place
);

  logic [DEPTH-1:0]       write_select;  // one-hot
  logic [DEPTH-1:0]       read_select;   // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic [DEPTH-1:0]       entry_clock;
  logic [WIDTH-1:0]       entry_selected [DEPTH];
  logic [WIDTH-1:0]       read_data;
  logic [1:0]             slot_full;
  logic                   fill_slot;     // slot that loads next
  logic                   drain_slot;    // slot on the port, the older one
  logic                   head_accepted;
  logic [1:0]             slot_clock;
  logic [1:0][WIDTH-1:0]  slot_data;
  logic [1:0]             slot_last;

  // POINTERS
  // A slot loads only while it is empty, so the load and the slot clock enables come from registers alone:
  // readout_ready reaches the slot flags and the drain pointer, which sit on the register tree, and no clock
  // gate enable. With ready held high the two slots alternate and the port takes one beat per cycle.
  assign head_load     = (count != '0) & ~slot_full[fill_slot];
  assign head_valid    = slot_full[drain_slot];
  assign head_accepted = head_valid & head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(head_load);
    end
  end

  // A slot that loads is empty and the slot that drains is full, so the two never name the same slot at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full  <= 2'b00;
      fill_slot  <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (head_load && fill_slot == 1'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (head_accepted && drain_slot == 1'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
      if (head_load) begin
        fill_slot <= ~fill_slot;
      end
      if (head_accepted) begin
        drain_slot <= ~drain_slot;
      end
    end
  end

  // ENTRIES
  // One clock gate per entry instead of a hold multiplexer on each of its bits
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] entry_data;

    oga_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & write_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      entry_data <= write_data;
    end

    assign entry_selected[entry] = entry_data & {WIDTH{read_select[entry]}};
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | entry_selected[entry];
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    oga_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (head_load & (fill_slot == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[slot])
    );

    logic [WIDTH-1:0] data;
    logic             last;

    always_ff @(posedge slot_clock[slot]) begin
      data <= read_data;
      last <= load_last;
    end

    assign slot_data[slot] = data;
    assign slot_last[slot] = last;
  end

  assign head_data = drain_slot ? slot_data[1] : slot_data[0];
  assign head_last = head_valid & (drain_slot ? slot_last[1] : slot_last[0]);

endmodule
