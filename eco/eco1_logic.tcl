# CLIP FLAG OF A PATH
# The logic of eco1_rtl.patch on spare cells. A pin's net is either new (a
# plain name), a net of the base by name ({net NAME}), or the net that a
# register's pin has in the base ({pin REGISTER PIN}). Registers go by their
# RTL names, as synthesis keeps them.

# RANGE CHECK OF EACH SUM
# Bits 22 to 15 of a 23-bit sum are all equal exactly when it fits in 16 bits.
set eco_gates {}
foreach sum {sum_i sum_q} {
    set bit [lmap index {22 21 20 19 18 17 16 15} {list net u_fir.$sum\[$index\]}]
    lappend eco_gates \
        [list nor4 eco1_${sum}_high_zero [list A [lindex $bit 0] B [lindex $bit 1] C [lindex $bit 2] D [lindex $bit 3] Y eco1_${sum}_high_zero]] \
        [list nor4 eco1_${sum}_low_zero [list A [lindex $bit 4] B [lindex $bit 5] C [lindex $bit 6] D [lindex $bit 7] Y eco1_${sum}_low_zero]] \
        [list nand4 eco1_${sum}_high_one [list A [lindex $bit 0] B [lindex $bit 1] C [lindex $bit 2] D [lindex $bit 3] Y eco1_${sum}_high_one_n]] \
        [list nand4 eco1_${sum}_low_one [list A [lindex $bit 4] B [lindex $bit 5] C [lindex $bit 6] D [lindex $bit 7] Y eco1_${sum}_low_one_n]] \
        [list and2 eco1_${sum}_zero [list A eco1_${sum}_high_zero B eco1_${sum}_low_zero X eco1_${sum}_zero]] \
        [list nor2 eco1_${sum}_one [list A eco1_${sum}_high_one_n B eco1_${sum}_low_one_n Y eco1_${sum}_one]] \
        [list nor2 eco1_${sum}_saturated [list A eco1_${sum}_zero B eco1_${sum}_one Y eco1_${sum}_saturated]]
}

# SET
# The output register's valid input is high at the edge that sends a sample.
# It comes late in the cycle, so the new flop stands beside the output
# register, with its set and next-state gates beside it, and the long wires
# run from the ring request registers, which switch early. A fourth field
# names the cell or register that a cell stands beside.
lappend eco_gates \
    {or2 eco1_saturated {A eco1_sum_i_saturated B eco1_sum_q_saturated X eco1_saturated}} \
    {nand2 eco1_set {A eco1_saturated B {pin u_fir.cor_valid D} Y eco1_set_n} u_regs.clip}

# STATUS DECODE
# Address 0x03 of the ring request
lappend eco_gates \
    {nor4 eco1_address_high {A {net u_ring_node.req_addr[7]} B {net u_ring_node.req_addr[6]} C {net u_ring_node.req_addr[5]} D {net u_ring_node.req_addr[4]} Y eco1_address_high_zero}} \
    {nor2 eco1_address_middle {A {net u_ring_node.req_addr[3]} B {net u_ring_node.req_addr[2]} Y eco1_address_middle_zero}} \
    {nand4 eco1_status_decode {A {net u_ring_node.req_addr[1]} B {net u_ring_node.req_addr[0]} C eco1_address_high_zero D eco1_address_middle_zero Y eco1_status_n}} \
    {inv eco1_status {A eco1_status_n Y eco1_status}}

# CLEAR AND HOLD
# A set wins over a clearing write at the same edge.
lappend eco_gates \
    {nand4 eco1_clear {A {net u_ring_node.req} B {net u_ring_node.req_write} C {net u_ring_node.req_wdata[2]} D eco1_status Y eco1_clear_n}} \
    {nand2 eco1_keep {A u_regs.clip B eco1_clear_n Y eco1_keep_n}} \
    {nand2 eco1_next {A eco1_set_n B eco1_keep_n Y eco1_clip_next} u_regs.clip}

# READ
# Bit 2 of the response reads 0 for STATUS in the base, so the flag is ORed in.
lappend eco_gates \
    {inv eco1_read {A {net u_ring_node.req_write} Y eco1_read}} \
    {nand4 eco1_read_clip {A {net u_ring_node.req} B eco1_read C eco1_status D u_regs.clip Y eco1_read_clip_n}} \
    {inv eco1_response_base {A {pin u_regs.ack_rdata[2] D} Y eco1_response_base_n}} \
    {nand2 eco1_response {A eco1_response_base_n B eco1_read_clip_n Y eco1_response}}

# ERROR
# A write to STATUS no longer ends with error.
lappend eco_gates \
    {nand2 eco1_status_write {A {net u_ring_node.req_write} B eco1_status Y eco1_status_write_n}} \
    {and2 eco1_error {A {pin u_regs.ack_err D} B eco1_status_write_n X eco1_error}}

# NEW REGISTER
# The flop takes its reset from that of a reference register, a clk
# register of the same unit, and stands beside the FIR's output register.
set eco_flops {
    {u_regs.clip {D eco1_clip_next Q u_regs.clip} u_regs.ack_err u_fir.cor_valid}
}

# CHANGED REGISTERS
set eco_rewires {
    {u_regs.ack_rdata[2] D eco1_response}
    {u_regs.ack_err D eco1_error}
}
