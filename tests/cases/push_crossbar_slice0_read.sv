// Deliberately broken push crossbar: slice 0 reads at every read of any slice, as top mutant 17 does.
module qu_push_crossbar import qu_pkg::*; (
  input  logic        write_valid,
  input  logic [2:0]  write_slice,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [2:0]  read_slice,
  input  logic [7:0]  read_row,
  output logic [CORES-1:0]       slice_write_valid,
  output logic [CORES-1:0][7:0]  slice_write_row,
  output logic [CORES-1:0][63:0] slice_write_data,
  output logic [CORES-1:0]       slice_read_valid,
  output logic [CORES-1:0][7:0]  slice_read_row
);

  // Row and data go to every slice, and slice 0 also sees every other slice's read valid.
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      slice_write_valid[k] = write_valid && write_slice == k[2:0];
      slice_write_row[k] = write_row;
      slice_write_data[k] = write_data;
      slice_read_valid[k] = read_valid && (read_slice == k[2:0] || k == 0);
      slice_read_row[k] = read_row;
    end
  end

endmodule
