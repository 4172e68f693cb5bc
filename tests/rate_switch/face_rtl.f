-f rtl/crp_face.f
