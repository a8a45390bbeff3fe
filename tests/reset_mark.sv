// Time of the first rst_n assertion of a bench run, for the run summary.
`timescale 1ps/1ps

module reset_mark (
  input logic rst_n
);

  // A bench may set rst_n more than once at time zero, so its value is read
  // 1 ps in. Low there counts as asserted from time zero.
  initial begin
    #1;
    if (rst_n !== 1'b0) begin
      @(negedge rst_n);
    end
    $display("RESET MARK: rst_n first low at %0d ps", rst_n === 1'b0 && $time == 1 ? 0 : $time);
  end

endmodule

bind cfar_tb reset_mark u_reset_mark (.rst_n(rst_n));
