"""Reference model of rgbd_odometry."""
