// ECO 3 bound from a leg's rewrite to the start of each cross-side's walk,
// bound into dba and read from the cross unit's dirty bits

module eco3_walk_bound #(
    parameter int DEPTH = 12
) (
    input logic            clk,
    input logic            rst_n,
    input logic            pub_ready,
    input logic            cfg_applied,
    input logic [7:0][8:0] cfg_cross,
    input logic [15:0]     dirty,
    input logic [15:0]     dirty_clear
);

    localparam int W          = 8 * DEPTH + 144;
    localparam int LONE_LIMIT = 256;

    int     cycle = 0;
    bit     exempt_before = 1'b1;

    // Open waits
    bit     waiting  [16];
    int     rise     [16];
    bit     excluded [16];
    bit     crowded  [16];
    int     others   [16];
    bit     late     [16];

    // Totals
    int     checked    = 0;
    int     skipped    = 0;
    int     unwalked   = 0;
    int     violations = 0;
    int     lone_longest    = 0;
    int     crowded_longest = 0;
    int     crowded_m       = 0;

    function automatic int limit_of(bit with_others, int m);
        return with_others ? 128 + (m + 1) * W : LONE_LIMIT;
    endfunction

    // The rewrite is the cycle before the dirty bit is first seen set, so a
    // wait counts from there, and an APPLY or a low pub_ready in that cycle
    // also exempts the wait from the check.
    always @(posedge clk) begin
        bit     exempt;
        int     enabled_sides;
        int     wait_cycles;
        int     limit;

        cycle++;
        exempt = pub_ready !== 1'b1 || rst_n !== 1'b1 || cfg_applied !== 1'b0;

        enabled_sides = 0;
        for (int c = 0; c < 8; c++) begin
            if (cfg_cross[c][8] === 1'b1) enabled_sides += 2;
        end

        for (int k = 0; k < 16; k++) begin
            bit other_dirty;
            int other_sides;

            if (!waiting[k] && dirty[k] === 1'b1) begin
                waiting[k]  = 1'b1;
                rise[k]     = cycle;
                excluded[k] = exempt_before;
                crowded[k]  = 1'b0;
                others[k]   = 0;
                late[k]     = 1'b0;
            end
            if (!waiting[k]) continue;

            // Conditions over the wait
            other_dirty = 1'b0;
            for (int j = 0; j < 16; j++) begin
                if (j != k && dirty[j] === 1'b1) other_dirty = 1'b1;
            end
            other_sides = enabled_sides - (cfg_cross[k % 8][8] === 1'b1);
            excluded[k] |= exempt;
            crowded[k]  |= other_dirty;
            if (other_sides > others[k]) others[k] = other_sides;

            // A wait is judged as soon as it passes its limit, so a walk that
            // never comes before the run ends is still caught.
            wait_cycles = cycle - rise[k] + 1;
            limit = limit_of(crowded[k], others[k]);
            if (!excluded[k] && !late[k] && wait_cycles > limit) begin
                late[k] = 1'b1;
                violations++;
                $error("walk bound: cross-side %0d has waited %0d cycles for its walk, m %0d, limit %0d (%s)",
                       k, wait_cycles, others[k], limit, crowded[k] ? "with others" : "lone");
            end

            // Walk start, or a bit cleared without a walk
            if (dirty_clear[k] === 1'b1) begin
                waiting[k] = 1'b0;
                if (excluded[k]) begin
                    skipped++;
                end else begin
                    checked++;
                    if (late[k])
                        $display("walk bound: cross-side %0d walked after %0d cycles, m %0d, limit %0d",
                                 k, wait_cycles, others[k], limit);
                    if (!crowded[k] && wait_cycles > lone_longest) begin
                        lone_longest = wait_cycles;
                    end
                    if (crowded[k] && wait_cycles > crowded_longest) begin
                        crowded_longest = wait_cycles;
                        crowded_m       = others[k];
                    end
                end
            end else if (dirty[k] !== 1'b1) begin
                waiting[k] = 1'b0;
                unwalked++;
            end
        end

        exempt_before = exempt;
    end

    final begin
        string walks;
        string longest;

        walks = $sformatf("DEPTH %0d, %0d walks checked, %0d skipped, %0d cleared without a walk",
                          DEPTH, checked, skipped, unwalked);
        longest = $sformatf("lone longest %0d of %0d, with others longest %0d with m %0d of %0d",
                            lone_longest, LONE_LIMIT, crowded_longest, crowded_m, limit_of(1'b1, crowded_m));
        $display("walk bound summary: %s, %s, %0d violations", walks, longest, violations);
    end

endmodule

bind dba eco3_walk_bound #(
    .DEPTH (DEPTH)
) u_walk_bound (
    .clk         (clk),
    .rst_n       (u_cross.rst_n),
    .pub_ready   (pub_ready),
    .cfg_applied (u_cross.cfg_applied),
    .cfg_cross   (u_cross.cfg_cross),
    .dirty       (u_cross.dirty),
    .dirty_clear (u_cross.dirty_clear)
);
