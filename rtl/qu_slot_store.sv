// Slot storage of one slice: two register-file macros behind registered command and data paths.
module qu_slot_store import qu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data
);

  // COMMAND REGISTERS
  logic [1:0]  write_enable;             // one per macro, decoded from row[7]
  logic [6:0]  write_address;
  logic [63:0] write_word;
  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic        read_upper;               // row[7] of the read in the macros
  logic        read_return;              // macro data valid this cycle
  logic        return_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      read_enable <= 2'b00;
      read_return <= 1'b0;
    end else begin
      write_enable <= {write_valid & write_row[7], write_valid & ~write_row[7]};
      read_enable <= {read_valid & read_row[7], read_valid & ~read_row[7]};
      read_return <= |read_enable;
    end
  end

  // Address and data load every cycle, because an enable taken from the valid inputs would
  // not fit the input budget. The macro enables decide what is used.
  always_ff @(posedge clk) begin
    write_address <= write_row[6:0];
    write_word <= write_data;
    read_address <= read_row[6:0];
    read_upper <= read_row[7];
    return_upper <= read_upper;
  end

  // MACROS
  logic [63:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    qu_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_word),
      .read_enable   (read_enable[m]),
      .read_address  (read_address),
      .read_data     (macro_data[m])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (read_return) begin
      read_data <= return_upper ? macro_data[1] : macro_data[0];
    end
  end

  // ASSERTIONS
  // Checks start once the reset has acted, because the state before it is unknown. They wait
  // for two low samples of rst_n in a row: from a random start, the slice's own reset register
  // can read low an edge before the reset has reached the top's flops that drive the slice.
  logic reset_seen = 1'b0;
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      reset_applied <= 1'b1;
    end
  end

  // A write and a later read of its slot take the same stages from the sequencer, so a read
  // never samples a macro on the edge that writes its row. The macro would return the old word.
  read_meets_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !(|(read_enable & write_enable) && read_address == write_address));

  // A write entering with a read is still pending when the read samples the macro.
  read_behind_pending_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !(read_valid && write_valid && read_row == write_row));

endmodule
