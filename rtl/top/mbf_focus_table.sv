module mbf_focus_table (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         data_strobe,
    input  logic [5:0]   data_index,
    input  logic [7:0]   data_byte,
    input  logic         table_done,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    output logic [383:0] read_data,
    output logic [95:0]  packet_bytes
);

    localparam int SLOTS = 48;

    logic [8*SLOTS-1:0] buffer;
    logic [383:0]       write_word;
    logic               enable;
    logic [7:0]         address;

    // write buffer, one gated byte per data symbol of a packet
    for (genvar slot = 0; slot < SLOTS; slot++) begin : buffer_slot
        logic       gclk;
        logic [7:0] value_q;

        mbf_clock_gate u_clock_gate (
            .clk     (clk),
            .enable  (data_strobe & (data_index == slot)),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            value_q <= data_byte;
        end

        assign buffer[8*slot +: 8] = value_q;
    end

    assign packet_bytes = buffer[95:0];

    // Slot 0 holds the table address and slots 1 to 47 bytes 0 to 46. Byte 47
    // is written straight from the last symbol in the cycle after it arrives.
    assign write_word = {data_byte, buffer[8*SLOTS-1:8]};

    // macros
    assign enable = read_enable | table_done;
    assign address = table_done ? buffer[7:0] : read_address;

    mbf_ram256x128 u_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (enable),
        .we      (table_done),
        .addr    (address),
        .wdata   (write_word[127:0]),
        .rdata   (read_data[127:0])
    );

    mbf_ram256x128 u_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (enable),
        .we      (table_done),
        .addr    (address),
        .wdata   (write_word[255:128]),
        .rdata   (read_data[255:128])
    );

    mbf_ram256x128 u_ram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (enable),
        .we      (table_done),
        .addr    (address),
        .wdata   (write_word[383:256]),
        .rdata   (read_data[383:256])
    );

endmodule
