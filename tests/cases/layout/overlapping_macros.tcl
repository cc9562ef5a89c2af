# channel A taller than the west column's free height pushes posterior out of the core
set channel_a_share 1.6
