s/ ( u_core_reset_sync\.second_stage\$_DFF_P_ D )//
