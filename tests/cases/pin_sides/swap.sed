s/vtx_data\[5\]/vtx_data_swapped/g
s/vtx_data\[6\]/vtx_data[5]/g
s/vtx_data_swapped/vtx_data[6]/g
