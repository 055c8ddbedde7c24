module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  // never initialized, so a four-state simulator starts the contents unknown
  reg [127:0] memory [0:255];

  // An access with an unknown address or write enable makes every word unknown, and read data
  // is unknown after a cycle without an access, as in the kit's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // An access with an unknown address or write enable makes every word unknown, and read data
  // is unknown after a cycle without an access, as in the kit's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
