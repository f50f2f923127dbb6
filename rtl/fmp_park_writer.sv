// Park writer

module fmp_park_writer
  import fmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               park_valid,
  input  cell_t              park_cell,
  input  logic               park_beat,
  input  logic [255:0]       park_data,
  input  logic               park_desc_valid,
  input  cell_t              park_desc_cell,
  input  descriptor_t        park_desc_word,

  output logic [BANKS-1:0]   bank_write,
  output logic [7:0]         bank_write_row,
  output logic [255:0]       bank_write_data,
  output logic [BANKS-1:0]   write_banks,
  output logic [BANKS-1:0]   next_write_banks,
  output logic               desc_write_valid,
  output cell_t              desc_write_cell,
  output descriptor_t        desc_write_word
);

  logic [BANKS-1:0] next_bank;

  // Decode the bank of the incoming beat
  always_comb begin
    next_bank = '0;
    if (park_valid) begin
      next_bank[park_cell[CELL_BITS-1 -: 3]] = 1'b1;
    end
  end

  // Register the bank selects and the descriptor strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write       <= '0;
      desc_write_valid <= 1'b0;
    end else begin
      bank_write       <= next_bank;
      desc_write_valid <= park_desc_valid;
    end
  end

  // Register the row, data and descriptor in every cycle; the strobes above qualify them
  always_ff @(posedge clk) begin
    bank_write_row  <= {park_cell[6:0], park_beat};
    bank_write_data <= park_data;
    desc_write_cell <= park_desc_cell;
    desc_write_word <= park_desc_word;
  end

  // Report the banks written in this cycle straight from the registers, and those of the next cycle
  assign write_banks      = bank_write;
  assign next_write_banks = next_bank;

endmodule
