`timescale 1ns/1ps

module xch_memory (
  input  logic        clk_core,
  input  logic        sample_core,
  input  longint      cycle,
  input  logic [7:0]  rd_en,
  input  logic [15:0] rd_addr [8],
  output logic [71:0] rd_data [8],
  input  logic [1:0]  wr_en [8],
  input  logic [15:0] wr_addr [8][2],
  input  logic [71:0] wr_data [8][2]
);

  import xch_code_pkg::*;

  logic [71:0] written [8][logic [15:0]];
  logic [71:0] error_mask [8][logic [15:0]];
  longint write_cycle [8][logic [15:0]];

  bit request_valid [8][2];
  logic [15:0] request_address [8][2];

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    return value ^ (value >> 33);
  endfunction

  function automatic logic [63:0] fill(int tile, logic [15:0] address);
    return mix({32'h5EED_0000 | 32'(tile), 16'h0, address});
  endfunction

  function automatic logic [71:0] stored(int tile, logic [15:0] address);
    logic [71:0] word;

    // index the table only behind exists(), because the simulator adds an
    // all-zero entry for a word that a read expression merely names
    word = encode(fill(tile, address));
    if (written[tile].exists(address)) word = written[tile][address];
    if (error_mask[tile].exists(address)) word = word ^ error_mask[tile][address];
    return word;
  endfunction

  function automatic void poke(int tile, logic [15:0] address, logic [63:0] data);
    written[tile][address] = encode(data);
  endfunction

  function automatic void inject(int tile, logic [15:0] address, logic [71:0] mask);
    error_mask[tile][address] = mask;
  endfunction

  function automatic void clear_errors();
    for (int t = 0; t < 8; t++) error_mask[t].delete();
  endfunction

  function automatic bit was_written(int tile, logic [15:0] address);
    return written[tile].exists(address) && write_cycle[tile].exists(address);
  endfunction

  function automatic logic [71:0] peek(int tile, logic [15:0] address);
    return stored(tile, address);
  endfunction

  function automatic void forget_writes();
    for (int t = 0; t < 8; t++) write_cycle[t].delete();
  endfunction

  initial begin
    for (int t = 0; t < 8; t++) begin
      rd_data[t] = '0;
      for (int k = 0; k < 2; k++) request_valid[t][k] = 0;
    end
  end

  // requests and writes of the cycle that ends here
  always @(posedge sample_core) begin
    for (int t = 0; t < 8; t++) begin
      request_valid[t][1] = request_valid[t][0];
      request_address[t][1] = request_address[t][0];
      request_valid[t][0] = rd_en[t] === 1'b1;
      request_address[t][0] = rd_addr[t];
      for (int k = 0; k < 2; k++) begin
        if (wr_en[t][k] === 1'b1) begin
          written[t][wr_addr[t][k]] = wr_data[t][k];
          write_cycle[t][wr_addr[t][k]] = cycle;
        end
      end
    end
  end

  // read data two cycles after the request, other cycles carry noise
  always @(posedge clk_core) begin
    #0.1;
    for (int t = 0; t < 8; t++) begin
      if (request_valid[t][1]) rd_data[t] = stored(t, request_address[t][1]);
      else rd_data[t] = {mix(64'(cycle) ^ (64'(t) << 56))[7:0], mix(64'(cycle) + 64'(t))};
    end
  end

endmodule
