// Behavioural two-port model of fakeregfile_64x64 (pins as in the kit's LEF and Liberty)

`include "tb/macros/macro_model.svh"

module fakeregfile_64x64 (output logic [63:0] rdata_out, input logic [5:0] raddr_in, waddr_in,
                          input logic [63:0] wdata_in, wmask_in, input logic ren_in, wen_in, rclk, wclk);

  macro_model_two_port #(.WORDS(64), .BITS(64)) u_model (.*);

endmodule
