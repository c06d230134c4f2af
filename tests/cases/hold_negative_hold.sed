s/worst hold [-0-9.]* ps$/worst hold -0.40 ps/
