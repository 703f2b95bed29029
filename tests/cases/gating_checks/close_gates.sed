s/\.enable      (compare_matched),/.enable      (compare_matched \&\& compare_u_wire[0]),/
s/assign hit_load = load && (read_word == 2'd0);/assign hit_load = load \&\& (read_word == 2'd0) \&\& !hit_wire[0];/
s/\.enable      (route_valid || !rst_n),/.enable      ((route_valid \&\& !route_data[0]) || !rst_n),/
s/assign go = packet_valid \&\& drained \&\& (state == IDLE);/assign go = packet_valid \&\& drained;/
