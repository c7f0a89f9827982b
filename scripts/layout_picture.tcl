# Layout picture

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the stage database named by STAGE_DB in FLOW_DIR
read_stage_db [env_or STAGE_DB 3_4_place.odb]

# Draw it off screen, without the supply straps, at the width asked for
set ::env(QT_QPA_PLATFORM) offscreen
set image [env_or PICTURE runs/pictures/place.png]
save_image -width [env_or PICTURE_WIDTH 900] -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "layout_picture: wrote $image"
