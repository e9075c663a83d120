# Placed design with one spare NAND taken out of the cam cluster
/^ *- spare_cam_NAND2x1_0 /d
