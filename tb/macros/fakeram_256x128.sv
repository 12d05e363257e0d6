// Behavioural model of the kit's fakeram_256x128, with a real write instead of an OR

`include "tb/macros/macro_model.svh"

module fakeram_256x128 (input logic clk, ce_in, we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);

  macro_model_single_port #(.WORDS(256), .BITS(128)) u_model (.*);

endmodule
