module mbf_dl_rx (
    input  logic       clk,
    input  logic       rst_n_q,
    input  logic [8:0] dl_data,
    output logic       line_start,
    output logic [3:0] line,
    output logic       data_strobe,
    output logic [5:0] data_index,
    output logic [7:0] data_byte,
    output logic       table_done,
    output logic       config_done,
    output logic       forward_done,
    output logic [3:0] argument
);

    typedef enum logic [1:0] {
        CLOSED,
        CONFIG,
        TABLE,
        FORWARD
    } packet_t;

    logic [8:0] symbol_q;
    packet_t    packet_q;
    packet_t    opening;
    logic [5:0] index_q;
    logic [5:0] last_index;
    logic [3:0] argument_q;
    logic       control;
    logic       last;

    // pin register
    always_ff @(posedge clk) begin
        symbol_q <= dl_data;
    end

    // symbol decode
    assign control = rst_n_q & symbol_q[8];
    assign data_strobe = rst_n_q & ~symbol_q[8] & (packet_q != CLOSED);
    assign data_byte = symbol_q[7:0];
    assign data_index = index_q;

    always_comb begin
        case (symbol_q[7:4])
            4'd1: opening = CONFIG;
            4'd2: opening = TABLE;
            4'd4: opening = FORWARD;
            default: opening = CLOSED;
        endcase
    end

    always_comb begin
        case (packet_q)
            CONFIG: last_index = 6'd1;
            TABLE: last_index = 6'd48;
            default: last_index = 6'd12;
        endcase
    end

    assign last = data_strobe & (index_q == last_index);

    // open packet
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            packet_q <= CLOSED;
        end else if (control) begin
            packet_q <= opening;
        end else if (last) begin
            packet_q <= CLOSED;
        end
    end

    always_ff @(posedge clk) begin
        if (control) begin
            index_q <= 6'd0;
            argument_q <= symbol_q[3:0];
        end else if (data_strobe) begin
            index_q <= index_q + 6'd1;
        end
    end

    // completed packets
    assign line_start = control & (symbol_q[7:4] == 4'd3);
    assign line = symbol_q[3:0];
    assign table_done = last & (packet_q == TABLE);
    assign config_done = last & (packet_q == CONFIG);
    assign forward_done = last & (packet_q == FORWARD);
    assign argument = argument_q;

endmodule
