foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
