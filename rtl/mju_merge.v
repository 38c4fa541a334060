// ============================================================================
// mju_merge.v - match merge, as-of reduction and retirement
// ============================================================================

module mju_merge (
    input              clk,
    input              rst_n,
    input              ready_rst_n,

    input      [3:0]   head_valid,
    input      [3:0]   head_hit,
    input      [3:0]   head_last,
    input      [51:0]  head_offset,
    input      [255:0] head_key,
    input      [255:0] head_payload,
    input      [3:0]   next_last,
    output     [3:0]   pop,
    output     [3:0]   pop_next,

    input              entry_available,
    input              entry_mode,
    input              entry_last,
    input              entry_present,
    input              record_loaded,
    output             retire,

    input              issue_ok,
    output             beat_valid,
    output             beat_hit,
    output             beat_last,
    output     [127:0] beat_inner,

    output reg         ret_valid
);

    reg [3:0] done;
    reg       end_owed;

    // ------------------------------------------------------------------------
    // Offset order
    // ------------------------------------------------------------------------

    // Offsets of one pass are distinct, so earlier[j][k] = ~earlier[k][j]
    wire [12:0] offset [0:3];
    wire [3:0]  earlier [0:3];

    genvar j, k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_offset
            assign offset[k] = head_offset[13*k +: 13];
        end

        for (j = 0; j < 4; j = j + 1) begin : g_row
            for (k = 0; k < 4; k = k + 1) begin : g_column
                if (j == k) begin : g_self
                    assign earlier[j][k] = 1'b0;
                end else if (j < k) begin : g_compare
                    assign earlier[j][k] = offset[j] < offset[k];
                end else begin : g_mirror
                    assign earlier[j][k] = ~(offset[k] < offset[j]);
                end
            end
        end
    endgenerate

    // Band candidates: hit words of slices still in the pass
    wire [3:0] band_candidate = head_valid & ~head_last & ~done;
    wire [3:0] band_last_pop  = head_valid & head_last & ~done;
    wire [3:0] asof_candidate = head_valid & head_hit;
    wire [3:0] band_winner;
    wire [3:0] asof_winner;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_winner
            wire [3:0] band_beaten;
            wire [3:0] asof_beaten;

            for (j = 0; j < 4; j = j + 1) begin : g_rival
                if (j == k) begin : g_self
                    assign band_beaten[j] = 1'b0;
                    assign asof_beaten[j] = 1'b0;
                end else begin : g_other
                    assign band_beaten[j] = band_candidate[j] & earlier[j][k];
                    assign asof_beaten[j] = asof_candidate[j] & earlier[k][j];
                end
            end

            assign band_winner[k] = band_candidate[k] & ~|band_beaten;
            assign asof_winner[k] = asof_candidate[k] & ~|asof_beaten;
        end
    endgenerate

    // A sole candidate with its last word behind it is the entry's last
    // beat, because a firing beat finds every other slice done or at its
    // last word. This path needs no offset compare.
    wire       band_single    = ~|(band_candidate & (band_candidate - 4'd1));
    wire [3:0] band_final_pop = band_candidate & next_last & {4{band_single}};

    // ------------------------------------------------------------------------
    // Entry control
    // ------------------------------------------------------------------------

    wire finish       = entry_available & (end_owed | ~entry_present);
    wire asof_entry   = entry_available & ~finish & entry_mode;
    wire band_entry   = entry_available & ~finish & ~entry_mode;

    // An end beat carries no record, every other beat waits for it
    wire end_fire     = finish & issue_ok;
    wire asof_fire    = asof_entry & (&head_valid) & record_loaded & issue_ok;
    wire band_waiting = |(~done & ~head_valid);
    wire band_ready   = ~band_waiting & (|band_candidate) & record_loaded & issue_ok;
    wire band_fire    = band_entry & band_ready;

    // A band entry's words are done when every slice has given its last
    // word, or in the beat that also takes the last words. band_entry is
    // applied last because the entry flags arrive late from the store.
    wire band_done    = band_entry & ((&(done | band_last_pop)) | (band_ready & (|band_final_pop)));
    wire words_done   = asof_fire | band_done;

    assign pop = ({4{asof_fire}})
               | ({4{band_entry}} & band_last_pop)
               | ({4{band_fire}} & band_winner);

    assign pop_next = {4{band_fire}} & band_final_pop;

    assign retire = end_fire | (words_done & ~entry_last);

    always @(posedge clk) begin
        if (!rst_n) begin
            done     <= 4'd0;
            end_owed <= 1'b0;
        end else if (retire) begin
            done     <= 4'd0;
            end_owed <= 1'b0;
        end else begin
            if (band_entry) begin
                done <= done | band_last_pop;
            end

            if (words_done) begin
                end_owed <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!ready_rst_n) begin
            ret_valid <= 1'b0;
        end else begin
            ret_valid <= retire;
        end
    end

    // ------------------------------------------------------------------------
    // Beat
    // ------------------------------------------------------------------------

    wire [3:0] select = (asof_fire ? asof_winner : 4'd0) | (band_fire ? band_winner : 4'd0);

    reg [127:0] inner;
    integer s;

    always @(*) begin
        inner = 128'd0;
        for (s = 0; s < 4; s = s + 1) begin
            inner = inner | ({head_key[64*s +: 64], head_payload[64*s +: 64]} & {128{select[s]}});
        end
    end

    assign beat_valid = end_fire | asof_fire | band_fire;
    assign beat_hit   = |select;
    assign beat_last  = end_fire;
    assign beat_inner = inner;

endmodule
