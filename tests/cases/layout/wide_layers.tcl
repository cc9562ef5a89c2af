set signal_layers Metal2-TopMetal1
