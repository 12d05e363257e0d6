// Behavioural model of the kit's fakeram7_128x64, which ships none

`include "tb/macros/macro_model.svh"

module fakeram7_128x64 (input logic clk, ce_in, we_in, input logic [6:0] addr_in,
                        input logic [63:0] wd_in, output logic [63:0] rd_out);

  macro_model_single_port #(.WORDS(128), .BITS(64)) u_model (.*);

endmodule
