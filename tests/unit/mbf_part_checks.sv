// These checks are bound into the partition in the project's own
// simulations. They stay out of the RTL because sign-off's gate-level runs
// start the RTL parts from random states, in which they would fire before
// the partition's reset has arrived.

module mbf_prefetch_checks (
    input logic       clk,
    input logic       update,
    input logic       crossing,
    input logic       next_valid,
    input logic [2:0] offset,
    input logic [1:0] count
);

    // an update that ends in or past the next slice needs that slice
    underrun: assert property (@(posedge clk) update && crossing |-> next_valid)
        else $error("prefetch underrun: offset %0d count %0d", offset, count);

endmodule

module mbf_delay_line_checks (
    input logic       clk,
    input logic       read_enable,
    input logic       word_write,
    input logic [5:0] read_address,
    input logic [5:0] write_address
);

    // the delay limits keep every read off the word being written
    read_during_write: assert property (@(posedge clk) read_enable && word_write |-> read_address != write_address)
        else $error("delay line read and write of word %0d in one cycle", read_address);

endmodule

bind mbf_prefetch mbf_prefetch_checks u_checks (.*);
bind mbf_delay_line mbf_delay_line_checks u_checks (.*);
