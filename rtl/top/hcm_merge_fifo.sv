// Merge FIFO of one partition, marking each word with the partition index.
module hcm_merge_fifo
  import hcm_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [OUT_W-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [OUT_W-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic [OUT_W-1:0]     entry [DEPTH];
  logic [OUT_W-1:0]     oldest;

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             gated_clk;
    logic [OUT_W-1:0] word;

    hcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(slot)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // Storage has no reset, because a slot is read only after it has been written.
    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign entry[slot] = word;
  end

  // POINTERS
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count_next;
      not_empty <= count_next != '0;
    end
  end

  assign oldest = entry[read_pointer];

  // PARTITION INDEX
  always_comb begin
    head = oldest;
    case (oldest[OUT_W-1:OUT_W-2])
      KIND_RESULT: head[58:57] = 2'(INDEX);
      KIND_REGISTER: head[61:59] = 3'(INDEX);
      KIND_TABLE: head[60:59] = 2'(INDEX);
      default: head = oldest;
    endcase
  end

endmodule
