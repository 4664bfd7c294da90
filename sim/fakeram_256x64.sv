// Simulation model of fakeram_256x64, with random contents at power-up and rd_out changed only by a read
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Parity fault: +parity_flip_row=N inverts bit B (+parity_flip_bit=B, default 0) of the first nonzero write to row N, once per macro, and only in macro W with +parity_flip_macro=W (the last number in the instance path).
  int flip_row;
  int flip_macro;
  int flip_bit;
  int own_macro;
  bit flip_armed;

  function automatic int last_number(string path);
    int value;
    int scale;
    int position;
    value = -1;
    scale = 1;
    position = path.len() - 1;
    while (position >= 0 && !(path[position] >= "0" && path[position] <= "9")) begin
      position--;
    end
    while (position >= 0 && path[position] >= "0" && path[position] <= "9") begin
      if (value < 0) begin
        value = 0;
      end
      value = value + scale * (int'(path[position]) - int'("0"));
      scale = scale * 10;
      position--;
    end
    return value;
  endfunction

  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};

    flip_row = -1;
    flip_macro = -1;
    flip_bit = 0;
    own_macro = last_number($sformatf("%m"));
    void'($value$plusargs("parity_flip_row=%d", flip_row));
    void'($value$plusargs("parity_flip_macro=%d", flip_macro));
    void'($value$plusargs("parity_flip_bit=%d", flip_bit));
    flip_armed = flip_row >= 0 && flip_row < 256 && (flip_macro < 0 || flip_macro == own_macro);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (flip_armed && addr_in == flip_row[7:0] && wd_in != '0) begin
        mem[addr_in] <= wd_in ^ (64'd1 << flip_bit);
        flip_armed <= 1'b0;
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
