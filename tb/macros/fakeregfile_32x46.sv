// Behavioural two-port model of fakeregfile_32x46 (pins as in the kit's LEF and Liberty)

`include "tb/macros/macro_model.svh"

module fakeregfile_32x46 (output logic [45:0] rdata_out, input logic [4:0] raddr_in, waddr_in,
                          input logic [45:0] wdata_in, wmask_in, input logic ren_in, wen_in, rclk, wclk);

  macro_model_two_port #(.WORDS(32), .BITS(46)) u_model (.*);

endmodule
