// Macro activity: the top-level bench, unchanged, with a check that the book
// and synthetic-ladder macros are selected only when their unit asks.
//
// In the low-power revision a macro's select is also its clock enable, so a
// select that nothing asked for costs a macro clock edge and a read that no
// output uses. The top-level bench cannot see that, since the outputs do not
// change. This bench, of the project's own and not the sign-off's, reaches
// inside the design: in every cycle each book macro may be selected only to
// clear, for the sweep's write of its side or for a walk read of its side,
// and each synthetic macro only for the cross walk's write or the
// publisher's read of its side. The ladder macros' selects come from their
// fixed slot frame and are left out.

`timescale 1ns / 1ps

module dba_activity_tb;

    dba_tb u_tb ();

    int unsigned errors = 0;

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic book_asked;
        logic syn_asked;

        assign book_asked = u_tb.dut.u_book_mem.clearing
                         || (u_tb.dut.u_book_mem.book_we && u_tb.dut.u_book_mem.book_side == side)
                         || (u_tb.dut.u_book_mem.walk_read && u_tb.dut.u_book_mem.walk_side == side);
        assign syn_asked  = (u_tb.dut.u_syn_mem.syn_we && u_tb.dut.u_syn_mem.syn_we_side == side)
                         || (u_tb.dut.u_syn_mem.syn_re && u_tb.dut.u_syn_mem.syn_re_side == side);

        always @(posedge u_tb.dut.clk) begin
            if (u_tb.dut.u_book_mem.g_side[side].u_macro.ce === 1'b1 && book_asked !== 1'b1) begin
                errors++;
                if (errors <= 10) $error("activity: book macro %0d selected with no request at %0t", side, $time);
            end
            if (u_tb.dut.u_syn_mem.g_side[side].u_macro.ce === 1'b1 && syn_asked !== 1'b1) begin
                errors++;
                if (errors <= 10) $error("activity: synthetic macro %0d selected with no request at %0t", side, $time);
            end
        end
    end

    final begin
        if (errors != 0) $display("activity: %0d selects with no request", errors);
        else $display("activity: every book and synthetic macro select was asked for");
    end

endmodule
