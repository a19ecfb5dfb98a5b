read_db $::env(PICTURE_DB)
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE)
