a2a2723c111c57d7aecfde42e091cd0f  tile/results/asap7/tile/base/6_final.def
70a088010c0068800c2a26f5b9b1d490  fabric/results/asap7/fabric/base/6_final.def
