44af0f935d4c39ca343e16cb5552d24e  build/fsc_top/final.def
ef4ec4639ea5f259034ffd16252aa4a8  build/fsc_top/final.odb
67d889505bd29d14f82a9d6134d02b9f  build/fsc_top/final.v
