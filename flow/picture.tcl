read_db $::env(PICTURE_DB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
