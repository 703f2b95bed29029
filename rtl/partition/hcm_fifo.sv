// Register FIFO with a clock gate on each storage entry.
module hcm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             store,      // write the entry at the write pointer
  input  logic             push,       // and keep it
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W:0]   write_pointer;   // one wrap bit above the index
  logic [POINTER_W:0]   read_pointer;
  logic [WIDTH-1:0]     storage [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = (write_pointer == read_pointer);

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] data;

    hcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_pointer[POINTER_W-1:0] == POINTER_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign storage[entry] = data;
  end

  assign head = storage[read_pointer[POINTER_W-1:0]];

endmodule
