// ============================================================================
// mju_store.v - outer record store and current entry
// ============================================================================

module mju_store (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              orec_valid,
    input      [15:0]  orec_seq,
    input      [63:0]  orec_key,
    input      [63:0]  orec_payload,
    input              orec_last,
    input              orec_mode,
    input              orec_present,

    input              retire,
    output             entry_available,
    output             entry_mode,
    output             entry_last,
    output             entry_present,
    output reg         record_loaded,
    output     [127:0] record
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         input_valid;
    reg [6:0]   input_index;
    reg [127:0] input_record;
    reg [2:0]   input_flags;
    wire        input_clk;

    mju_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (orec_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_index  <= orec_seq[6:0];
        input_record <= {orec_key, orec_payload};
        input_flags  <= {orec_mode, orec_last, orec_present};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= orec_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Entry pointers
    // ------------------------------------------------------------------------

    // written counts entries stored, current is the entry being merged.
    // Both run modulo 256, so 128 entries in the store stay distinct from
    // an empty store.
    reg  [7:0] written;
    reg  [7:0] current;
    wire [7:0] following = current + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 8'd0;
            current <= 8'd0;
        end else begin
            if (input_valid) begin
                written <= written + 8'd1;
            end

            if (retire) begin
                current <= following;
            end
        end
    end

    // Entry order and store capacity
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(input_valid & (input_index != written[6:0])));
            assert (!(input_valid & (written - current == 8'd128)));
            assert (!(retire & ~entry_available));
        end
    end

    assign entry_available = written != current;

    // ------------------------------------------------------------------------
    // Entry flags
    // ------------------------------------------------------------------------

    reg [2:0] flags [0:127];

    always @(posedge clk) begin
        if (input_valid) begin
            flags[input_index] <= input_flags;
        end
    end

    wire [2:0] entry_flags = flags[current[6:0]];

    assign entry_mode    = entry_flags[2];
    assign entry_last    = entry_flags[1];
    assign entry_present = entry_flags[0];

    // ------------------------------------------------------------------------
    // Record memories
    // ------------------------------------------------------------------------

    // The read port keeps the following entry's record on its output, so a
    // retire loads the next record at once. The address follows the retire
    // of the same cycle, because back-to-back retires need a new record every
    // cycle.
    wire [7:0]   stored          = written - current;
    wire [7:0]   beyond          = current + 8'd2;
    reg  [7:0]   read_index;
    reg          read_good;
    wire         fresh_following = read_good & (read_index == following);
    wire         fresh_current   = read_good & (read_index == current);
    reg  [7:0]   target;
    reg          target_stored;

    always @(*) begin
        if (retire & fresh_following) begin
            target        = beyond;
            target_stored = stored > 8'd2;
        end else if (retire | record_loaded | fresh_current) begin
            target        = following;
            target_stored = stored > 8'd1;
        end else begin
            target        = current;
            target_stored = stored != 8'd0;
        end
    end

    wire [127:0] read_record;

    mju_sram_2p u_key_store (
        .clk           (clk),
        .write_enable  (input_valid),
        .write_address (input_index),
        .write_data    (input_record[127:64]),
        .read_enable   (target_stored),
        .read_address  (target[6:0]),
        .read_data     (read_record[127:64])
    );

    mju_sram_2p u_payload_store (
        .clk           (clk),
        .write_enable  (input_valid),
        .write_address (input_index),
        .write_data    (input_record[63:0]),
        .read_enable   (target_stored),
        .read_address  (target[6:0]),
        .read_data     (read_record[63:0])
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            read_good <= 1'b0;
        end else begin
            read_good <= target_stored;
        end
    end

    always @(posedge clk) begin
        read_index <= target;
    end

    // ------------------------------------------------------------------------
    // Current record
    // ------------------------------------------------------------------------

    wire load_record = retire | (~record_loaded & fresh_current);
    wire record_clk;
    reg  [127:0] record_data;

    mju_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (load_record),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        record_data <= read_record;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_loaded <= 1'b0;
        end else if (retire) begin
            record_loaded <= fresh_following;
        end else if (fresh_current) begin
            record_loaded <= 1'b1;
        end
    end

    assign record = record_data;

endmodule
