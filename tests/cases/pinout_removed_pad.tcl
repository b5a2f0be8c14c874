# The scan_out[3] pad cell is deleted, with its bond pad left in place.
odb::dbInst_destroy [[ord::get_db_block] findInst u_pad_scan_out_3]
