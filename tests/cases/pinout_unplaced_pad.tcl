# The evt_valid pad cell loses its placement.
[[ord::get_db_block] findInst u_pad_evt_valid] setPlacementStatus UNPLACED
