# Release 1.3 in the gates that the spare islands hold
#
# signal NAME [not] PORT=VALUE ...   a cube of input port bits, found in the routed
#                                    1.2 netlist by proof
# gate KIND OUTPUT INPUT ...         inputs in the order of the cell's input pins
# register NAME D=NET QN=NET         a register of the new netlist, on a spare flop
# endpoint INSTANCE/PIN NET          a pin of the layout that moves to NET
#
# D:INSTANCE is the net on a register's D pin, port:NAME the buffered input port,
# pin:INSTANCE/PIN the net on that pin.

# Requests to this node
signal hit_write ring_in_valid=1 ring_in_data[55]=0 ring_in_data[63:56]=8'h2C ring_in_data[54]=1
signal hit_read ring_in_valid=1 ring_in_data[55]=0 ring_in_data[63:56]=8'h2C ring_in_data[54]=0
signal at_status ring_in_data[47:32]=16'h0001
signal not_hit_read_id not ring_in_valid=1 ring_in_data[55]=0 ring_in_data[63:56]=8'h2C ring_in_data[54]=0 ring_in_data[47:32]=16'h0000

# Refused write: the answer of a write to this node carries status 3
gate and status_3 D:u_ring.ring_out_data[53]$_DFF_P_ D:u_ring.ring_out_data[52]$_DFF_P_
gate and refused hit_write status_3

# Clear by a STATUS write with bit 4 set, which is never refused
gate nand status_write_n hit_write at_status
gate inv data_4_n port:ring_in_data[4]
gate nor clear status_write_n data_4_n

# Keep the bit while set and not cleared, and clear it at each edge in ring reset
gate nor hold write_refused_n clear
gate nor next_n refused hold
gate nor write_refused_next pin:u_ring_reset.u_bypass/Y next_n
register u_ring.write_refused$_SDFFE_PP0P_ D=write_refused_next QN=write_refused_n

# STATUS read: bit 4 of the answer shows the bit
gate nand status_read_n hit_read at_status
gate nor status_read_set status_read_n write_refused_n
gate ao data_4_next D:u_ring.ring_out_data[4]$_DFF_P_ D:u_ring.ring_out_data[4]$_DFF_P_ status_read_set status_read_set
endpoint u_ring.ring_out_data[4]$_DFF_P_/D data_4_next

# ID read: version 8'h03 sets bit 0 of the answer
gate inv data_0_n D:u_ring.ring_out_data[0]$_DFF_P_
gate nand data_0_next data_0_n not_hit_read_id
endpoint u_ring.ring_out_data[0]$_DFF_P_/D data_0_next
