+define+CRP_FACE_NETLIST
build/crp_face/6_final.v
