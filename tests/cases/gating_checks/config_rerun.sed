s/assign go = packet_valid \&\& drained \&\& (state == IDLE);/assign go = packet_valid \&\& drained;/
