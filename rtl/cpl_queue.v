// Completion queue. Every descriptor leaves one record here in arrival order, and records
// leave through the cpl_ port register in the same order. A write record waits at the head
// until the core's retire count has moved past the number of write records already sent.
// Other records need nothing but their turn. Read values of CFG_RD wait in a small queue
// of their own and join their record as it moves into the port register.
module cpl_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        halt,
    input  wire        scan_en,
    input  wire        record_valid,
    input  wire [15:0] record_tag,
    input  wire [3:0]  record_opcode,
    input  wire [1:0]  record_status,
    input  wire [31:0] record_value,
    input  wire        record_write,
    output reg  [7:0]  record_level,
    output reg  [2:0]  value_level,
    input  wire [7:0]  retire_count,
    output reg         cpl_valid,
    input  wire        cpl_ready,
    output wire [63:0] cpl_data
);

    localparam ENTRY_BITS = 21;
    localparam [3:0] OPCODE_WRITE = 4'd1;
    localparam [3:0] OPCODE_PUSH = 4'd2;
    localparam [3:0] OPCODE_CFG_WR = 4'd8;
    localparam [3:0] OPCODE_CFG_RD = 4'd9;
    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_BAD_DESCRIPTOR = 2'd1;
    localparam [1:0] STATUS_BAD_OFFSET = 2'd2;

    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [1:0] value_write_pointer;
    reg [1:0] value_read_pointer;
    reg [7:0] released_writes;
    reg [7:0] retired_writes;

    // Record storage. A record keeps the opcode and one flag, from which the status and
    // the write bit follow: for WRITE and PUSH the flag marks a good write (else a bad
    // length), for CFG_WR and CFG_RD a bad offset or value, and every other opcode is
    // a bad descriptor.
    wire                     incoming_flag = record_write | (record_status == STATUS_BAD_OFFSET);
    wire [ENTRY_BITS-1:0]    incoming = {incoming_flag, record_opcode, record_tag};
    wire [96*ENTRY_BITS-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < 96; index = index + 1) begin : gen_entry
            wire                 entry_clk;
            reg [ENTRY_BITS-1:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (record_valid & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= incoming;
            end

            assign entries[ENTRY_BITS*index +: ENTRY_BITS] = stored;
        end
    endgenerate

    // Read-value storage
    wire         value_push = record_valid & (record_opcode == OPCODE_CFG_RD);
    wire [127:0] values;

    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_value
            wire       value_clk;
            reg [31:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (value_push & (value_write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (value_clk)
            );

            always @(posedge value_clk) begin
                stored <= record_value;
            end

            assign values[32*index +: 32] = stored;
        end
    endgenerate

    // Head record
    wire [ENTRY_BITS-1:0] head = entries[ENTRY_BITS*read_pointer +: ENTRY_BITS];
    wire [3:0]            head_opcode = head[19:16];
    wire                  head_flag = head[20];
    wire                  head_write_kind = (head_opcode == OPCODE_WRITE) | (head_opcode == OPCODE_PUSH);
    wire                  head_config = (head_opcode == OPCODE_CFG_WR) | (head_opcode == OPCODE_CFG_RD);
    wire [1:0]            head_status = head_write_kind ? (head_flag ? STATUS_OK : STATUS_BAD_DESCRIPTOR)
                                      : head_config     ? (head_flag ? STATUS_BAD_OFFSET : STATUS_OK)
                                      :                   STATUS_BAD_DESCRIPTOR;
    wire [21:0]           head_header = {head_status, head[19:0]};
    wire                  head_write = head_write_kind & head_flag;
    wire                  head_read = (head_opcode == OPCODE_CFG_RD);
    wire [31:0]           head_value = values[32*value_read_pointer +: 32];

    // A write record may leave once more writes have retired than have been sent. Both
    // counts wrap at 256 and never differ by more than 96. Nothing leaves during a halt,
    // because a block reset clears the core's retire count before this queue is reset.
    wire head_ready = (record_level != 8'd0) & (~head_write | (retired_writes != released_writes)) & ~halt;
    wire port_free = ~cpl_valid | cpl_ready;
    wire pop = port_free & head_ready;
    wire value_pop = pop & head_read;

    always @(posedge clk) begin
        retired_writes <= retire_count;
        if (rst) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            record_level <= 8'd0;
            value_write_pointer <= 2'd0;
            value_read_pointer <= 2'd0;
            value_level <= 3'd0;
            released_writes <= 8'd0;
        end else begin
            if (record_valid) begin
                write_pointer <= (write_pointer == 7'd95) ? 7'd0 : write_pointer + 7'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 7'd95) ? 7'd0 : read_pointer + 7'd1;
            end
            record_level <= record_level + {7'd0, record_valid} - {7'd0, pop};
            value_write_pointer <= value_write_pointer + {1'b0, value_push};
            value_read_pointer <= value_read_pointer + {1'b0, value_pop};
            value_level <= value_level + {2'd0, value_push} - {2'd0, value_pop};
            released_writes <= released_writes + {7'd0, pop & head_write};
        end
    end

    // Completion port
    reg [21:0] port_header;
    reg [31:0] port_value;

    // A record still in the port register is dropped at the edge at which desc_ready
    // falls. It could otherwise transfer at the next edge, with the reset already asserted.
    always @(posedge clk) begin
        if (rst | halt) begin
            cpl_valid <= 1'b0;
        end else begin
            cpl_valid <= pop | (cpl_valid & ~cpl_ready);
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            port_header <= head_header;
            port_value <= head_read ? head_value : 32'd0;
        end
    end

    assign cpl_data = {port_value, 10'd0, port_header};

endmodule
