// Overflow CAM

module fmp_ovf_cam
  import fmp_pkg::*;
#(
  parameter int CAM_DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  key_t                         compare_key,
  output logic                         hit,
  output logic [$clog2(CAM_DEPTH)-1:0] hit_index,
  input  logic [$clog2(CAM_DEPTH)-1:0] read_index,
  output key_t                         read_key,
  output entry_t                       read_entry,
  output logic                         read_valid,
  output logic                         free_valid,
  output logic [$clog2(CAM_DEPTH)-1:0] free_index,

  input  logic                         write_enable,
  input  logic [$clog2(CAM_DEPTH)-1:0] write_index,
  input  logic                         write_valid,
  input  logic                         write_key_enable,
  input  key_t                         write_key,
  input  entry_t                       write_entry
);

  localparam int INDEX_BITS = $clog2(CAM_DEPTH);

  logic [CAM_DEPTH-1:0] valid;
  logic [CAM_DEPTH-1:0] match;
  logic [CAM_DEPTH-1:0] select;
  logic [CAM_DEPTH-1:0] entry_write;
  key_t                 keys    [CAM_DEPTH];
  entry_t               entries [CAM_DEPTH];
  key_t                 key_sum;
  logic [63:0]          entry_sum;

  // Compare every valid entry with the key
  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      match[i] = valid[i] && keys[i] == compare_key;
    end
  end

  assign hit = |match;

  // Encode the matching entry, at most one
  always_comb begin
    hit_index = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (match[i]) begin
        hit_index = hit_index | INDEX_BITS'(i);
      end
    end
  end

  // Read the indexed entry on its own port, so that no path runs from the compare to it
  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      select[i] = valid[i] && read_index == INDEX_BITS'(i);
    end
  end

  always_comb begin
    key_sum   = '0;
    entry_sum = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      key_sum   = key_sum | (keys[i] & {KEY_BITS{select[i]}});
      entry_sum = entry_sum | (entries[i] & {64{select[i]}});
    end
  end

  assign read_key   = key_sum;
  assign read_entry = entry_t'(entry_sum);
  assign read_valid = |select;

  // Find the lowest free entry
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_valid = 1'b1;
        free_index = INDEX_BITS'(i);
      end
    end
  end

  // Write one entry per cycle; its key only when the entry is created
  for (genvar i = 0; i < CAM_DEPTH; i++) begin : g_entry
    logic   key_clk;
    logic   entry_clk;
    key_t   key_q;
    entry_t entry_q;

    assign entry_write[i] = write_enable && write_index == INDEX_BITS'(i);

    fmp_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (entry_write[i] && write_key_enable),
      .test_enable (test_mode),
      .gated_clk   (key_clk)
    );

    fmp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= write_key;
    end

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign keys[i]    = key_q;
    assign entries[i] = entry_q;
  end

  // Keep the valid bits on the free-running clock, since they need a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < CAM_DEPTH; i++) begin
        if (entry_write[i]) begin
          valid[i] <= write_valid;
        end
      end
    end
  end

endmodule
