s/warm_count <= 3'd0;//
